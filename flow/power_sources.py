#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# power_sources.py : supply feed lattice for signoff's [power] table
# -----------------------------------------------------------------------------
"""power_sources.py CORE_X0 CORE_Y0 CORE_WIDTH CORE_HEIGHT

Print the sources.VDD and sources.VSS lines: points on the M7 straps on a
50 um lattice for each net, VDD at 25 + 50i um from the core origin and VSS
offset by 25 um in x and y. The straps (flow/pdn.tcl) lie on both."""

import sys

PITCH = 50.0
VDD_OFFSET = 25.0
VSS_OFFSET = 50.0


def lattice(offset, width, height):
    xs, ys = [], []
    value = offset
    while value < width:
        xs.append(value)
        value += PITCH
    value = offset
    while value < height:
        ys.append(value)
        value += PITCH
    return xs, ys


def main():
    x0, y0, width, height = (float(v) for v in sys.argv[1:5])
    for net, offset in (("VDD", VDD_OFFSET), ("VSS", VSS_OFFSET)):
        xs, ys = lattice(offset, width, height)
        print(f"sources.{net} = [")
        for y in ys:
            print("    " + ", ".join(f'["M7", {x0 + x:6.2f}, {y0 + y:6.2f}]' for x in xs) + ",")
        print("]")


if __name__ == "__main__":
    main()
