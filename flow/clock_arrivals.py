#!/usr/bin/env python3
"""clock_arrivals.py : clock arrival at the registers by corner, for the integration notes

Reads a sign-off output folder of `signoff run`: timing/MODE/CORNER/sta.tsv,
whose 'sink' lines give each register clock pin's arrival (ns) and whose
'reference' line names the register whose arrival the port budgets count
from. Prints, for each clock and corner, the number of register pins, the
earliest, mean and latest arrival and the reference arrival, in ps.

Usage: clock_arrivals.py SIGNOFF_OUT [--mode func] [--corners SS,TT,FF]
Fails when a file is missing, a sink or reference line does not parse, or
a clock has no sink at a corner.
"""
import argparse
import sys
from collections import defaultdict
from pathlib import Path


def main():
    ap = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    ap.add_argument("out", type=Path, help="sign-off output folder")
    ap.add_argument("--mode", default="func")
    ap.add_argument("--corners", default="SS,TT,FF")
    args = ap.parse_args()
    print(f"{'clock':<10} {'corner':<6} {'registers':>9} {'earliest':>9} {'mean':>9} {'latest':>9} {'reference':>10}  (ps)")
    for corner in args.corners.split(","):
        tsv = args.out / "timing" / args.mode / corner / "sta.tsv"
        if not tsv.is_file():
            raise SystemExit(f"clock_arrivals: missing {tsv}")
        sinks = defaultdict(list)
        reference = {}
        with tsv.open() as fh:
            for n, line in enumerate(fh, 1):
                f = line.rstrip("\n").split("\t")
                try:
                    if f[0] == "sink":
                        sinks[f[1]].append(float(f[3]) * 1e3)
                    elif f[0] == "reference":
                        reference[f[1]] = float(f[3]) * 1e3
                except (IndexError, ValueError):
                    raise SystemExit(f"clock_arrivals: {tsv}:{n} does not parse: {line.strip()[:100]}")
        if not sinks:
            raise SystemExit(f"clock_arrivals: no sink line in {tsv}")
        for clock in sorted(sinks):
            values = sinks[clock]
            if clock not in reference:
                raise SystemExit(f"clock_arrivals: no reference register for {clock} in {tsv}")
            print(f"{clock:<10} {corner:<6} {len(values):>9} {min(values):>9.1f} {sum(values)/len(values):>9.1f} "
                  f"{max(values):>9.1f} {reference[clock]:>10.1f}")


if __name__ == "__main__":
    sys.exit(main())
