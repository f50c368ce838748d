#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# damage_platform.py : faulty copies of the derived technology for tests
# -----------------------------------------------------------------------------
"""damage_platform.py DERIVED_DIR OUT_DIR

Writes one copy of the derived files for each fault that check_platform.py
must catch, each in a folder of the fault's name."""

import os
import re
import shutil
import sys

LEF = "asap7_tech_7m.lef"
SET_RC = "setRC_7m.tcl"
RCX = "rcx_patterns_7m.rules"


def edit(folder, name, change):
    path = os.path.join(folder, name)
    with open(path) as handle:
        text = handle.read()
    new = change(text)
    if new == text:
        sys.exit(f"damage_platform: {name} unchanged in {folder}")
    with open(path, "w") as handle:
        handle.write(new)


FAULTS = {
    "extra_via_removed": (LEF, lambda t: re.sub(r"VIA VIA67 Default.*?END VIA67\n", "", t, flags=re.S)),
    "width_changed": (LEF, lambda t: t.replace(" PITCH 0.064 ;\n WIDTH 0.032 ;", " PITCH 0.064 ;\n WIDTH 0.030 ;", 1)),
    "m8_kept": (LEF, lambda t: t.replace("LAYER Pad\n", "LAYER M8\n  TYPE ROUTING ;\n  DIRECTION HORIZONTAL ;\n"
                                           " PITCH 0.08 0.08 ;\n WIDTH 0.04 ;\nEND M8\n\nLAYER Pad\n", 1)),
    "via_rc_kept": (SET_RC, lambda t: t + "set_layer_rc -via V7 -resistance 8.20E-03\n"),
    "rc_value_changed": (SET_RC, lambda t: t.replace("-resistance 1.25311E-02", "-resistance 1.25312E-02", 1)),
    "rcx_table_changed": (RCX, lambda t: t.replace("0.0125095", "0.0125096", 1)),
    "rcx_level_kept": (RCX, lambda t: t.replace("Metal 7 UNDER 8\n", "Metal 7 UNDER 9\n", 1)),
}


def main():
    derived, out = sys.argv[1], sys.argv[2]
    for fault, (name, change) in FAULTS.items():
        folder = os.path.join(out, fault)
        shutil.rmtree(folder, ignore_errors=True)
        shutil.copytree(derived, folder)
        edit(folder, name, change)
        print(f"damage_platform: {folder}")


if __name__ == "__main__":
    main()
