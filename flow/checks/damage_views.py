#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# damage_views.py : faulty copies of the hand-off views for tests
# -----------------------------------------------------------------------------
"""damage_views.py HANDOFF OUT_DIR

Writes one hand-off folder for each fault that check_views.py must catch,
each in a folder of the fault's name. The damaged view is a copy; the other
views are links to the originals."""

import os
import re
import shutil
import sys

TOP = "yatton_idct"
LEF = f"{TOP}.lef"
SLOW_LIB = f"{TOP}_slow.lib"
SHIFT_PS = 20.0


def pin_side(text):
    """coef_data[0] from the west edge to the east edge."""
    width = re.search(r"^\s*SIZE\s+(\S+)\s+BY", text, re.M).group(1)
    pin = re.search(r"^  PIN coef_data\[0\]\n.*?^  END coef_data\[0\]\n", text, re.M | re.S)
    rect = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", pin.group(0))
    x1, y1, x2, y2 = (float(value) for value in rect.groups())
    right = float(width)
    moved = pin.group(0).replace(rect.group(0), f"RECT  {right - (x2 - x1):.3f} {y1:g} {right:.3f} {y2:g} ;")
    return text[:pin.start()] + moved + text[pin.end():]


def m8_shape(text):
    return text.replace("  OBS\n", "  OBS\n    LAYER M8 ;\n     RECT  0 0 10 10 ;\n", 1)


def arc_shift(text):
    """The first setup value of coef_valid, later by SHIFT_PS."""
    pin = re.search(r'pin\("coef_valid"\) \{.*?timing_type : setup_rising;.*?values\("([-0-9.]+)"\)', text, re.S)
    value = float(pin.group(1))
    return text[:pin.start(1)] + f"{value + SHIFT_PS:.5f}" + text[pin.end(1):]


FAULTS = {
    "pin_side": (LEF, pin_side),
    "m8_shape": (LEF, m8_shape),
    "arc_shift": (SLOW_LIB, arc_shift),
}


def main():
    handoff, out = os.path.abspath(sys.argv[1]), sys.argv[2]
    for fault, (name, change) in FAULTS.items():
        folder = os.path.join(out, fault)
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
        for view in os.listdir(handoff):
            if view != name:
                os.symlink(os.path.join(handoff, view), os.path.join(folder, view))
        with open(os.path.join(handoff, name)) as handle:
            text = handle.read()
        damaged = change(text)
        if damaged == text:
            sys.exit(f"damage_views: {name} unchanged for {fault}")
        with open(os.path.join(folder, name), "w") as handle:
            handle.write(damaged)
        print(f"damage_views: {folder}")


if __name__ == "__main__":
    main()
