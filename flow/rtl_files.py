#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# rtl_files.py : RTL file list for synthesis
# -----------------------------------------------------------------------------
"""Print the RTL files: design.json's "files" when it has them, else rtl/*.sv
with packages first."""

import glob
import json
import os
import sys


def main():
    root = sys.argv[1] if len(sys.argv) > 1 else "."
    design = os.path.join(root, "design.json")
    if os.path.isfile(design):
        with open(design) as handle:
            files = json.load(handle).get("files") or []
        if files:
            print(" ".join(files))
            return
    files = sorted(os.path.relpath(path, root) if root == "." else path
                   for path in glob.glob(os.path.join(root, "rtl", "*.sv")))
    packages = [path for path in files if path.endswith("_pkg.sv")]
    print(" ".join(packages + [path for path in files if path not in packages]))


if __name__ == "__main__":
    main()
