#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# four_state_sim.py : X check of the control outputs after reset
# -----------------------------------------------------------------------------
"""four_state_sim.py --netlist NETLIST --work DIR [--break-flop REGEX]

Icarus cannot parse the RTL (unpacked array parameters in the packages), so
the bench runs on the synthesized netlist with the kit's cell models."""

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift_sim import EMPTY_INSTANCE, ROOT, VT_SUFFIX, pin_net, prepare_models  # noqa: E402

FLOP = re.compile(r"^\s*(DFF\w+|SDF\w+)\s+(\\\S+|\w+)\s*\(", re.MULTILINE)


def hold_flop(text, pattern):
    """Feeds the matching flop its own state, as if its reset were removed."""
    matches = [match for match in FLOP.finditer(text)
               if re.search(pattern, match.group(2).lstrip("\\"))]
    if len(matches) != 1:
        names = ", ".join(match.group(2) for match in matches[:5])
        sys.exit(f"four_state_sim: --break-flop {pattern} matches {len(matches)} flops {names}")
    match = matches[0]
    span = (match.start(), text.index(");", match.end()) + 2)
    state = pin_net(text, span, "QN").group(1)
    data = pin_net(text, span, "D")
    print(f"four_state_sim: {match.group(2).lstrip(chr(92))} now holds its state (D from ~{state})")
    return text[:data.start(1)] + f"~({state})" + text[data.end(1):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--idle-cycles", type=int, default=600)
    parser.add_argument("--break-flop", help="regular expression naming one flop to hold")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    with open(args.netlist) as handle:
        text = handle.read()
    text = VT_SUFFIX.sub(r"\1R", EMPTY_INSTANCE.sub("", text))
    if args.break_flop:
        text = hold_flop(text, args.break_flop)
    netlist = os.path.join(args.work, "netlist.v")
    with open(netlist, "w") as handle:
        handle.write(text)
    models = prepare_models(args.work)

    image = os.path.join(args.work, "four_state.vvp")
    build = ["iverilog", "-g2012", "-o", image, "-s", "four_state_tb",
             f"-Pfour_state_tb.IDLE_CYCLES={args.idle_cycles}",
             os.path.join(ROOT, "tb/scan/four_state_tb.sv"), netlist] + models
    log_path = os.path.join(args.work, "four_state.log")
    with open(log_path, "w") as log:
        if subprocess.run(build, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            sys.exit(f"four_state_sim: FAIL, iverilog stopped (see {log_path})")
        result = subprocess.run(["vvp", "-n", image], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True)
        log.write(result.stdout)

    lines = result.stdout.splitlines()
    for line in lines:
        if line.startswith(("START", "READ", "CYCLES", "UNKNOWN")):
            print(f"  {line.lower() if line.startswith('UNKNOWN') else line}")
    passed = "FOUR_STATE PASS" in lines and result.returncode == 0
    print(f"four_state_sim: {'PASS' if passed else 'FAIL'}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
