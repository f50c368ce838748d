#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# report_synth.py : cells and area per unit from Yosys stat
# -----------------------------------------------------------------------------
"""report_synth.py STAT_JSON TOP

Modules are unique per instance (read_slang names them module$path), and a
module's area includes its children."""

import json
import re
import sys
from functools import lru_cache

MACRO = re.compile(r"^fakeram")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
VT = re.compile(r"_ASAP7_75t_(SL|L|R)$")


def main():
    with open(sys.argv[1]) as handle:
        stat = json.load(handle)
    top = sys.argv[2]
    modules = {name.lstrip("\\"): body for name, body in stat["modules"].items()}

    @lru_cache(maxsize=None)
    def leaves(name):
        kinds = {}
        for kind, count in modules[name].get("num_cells_by_type", {}).items():
            kind = kind.lstrip("\\")
            if kind in modules:
                for key, value in leaves(kind).items():
                    kinds[key] = kinds.get(key, 0) + count * value
            else:
                kinds[kind] = kinds.get(kind, 0) + count
        return kinds

    macro_area = {}
    for name, body in modules.items():
        kinds = leaves(name)
        if len(kinds) == 1 and MACRO.match(next(iter(kinds))):
            macro_area[next(iter(kinds))] = float(body["area"])

    def figures(name):
        kinds = leaves(name)
        macros = sum(v for k, v in kinds.items() if MACRO.match(k))
        area = float(modules[name]["area"]) - sum(v * macro_area.get(k, 0.0) for k, v in kinds.items() if MACRO.match(k))
        cells = sum(v for k, v in kinds.items() if not MACRO.match(k))
        flops = sum(v for k, v in kinds.items() if FLOP.match(k))
        return cells, flops, macros, area

    rows = []
    for kind, count in modules[top].get("num_cells_by_type", {}).items():
        kind = kind.lstrip("\\")
        if kind in modules:
            module, _, path = kind.partition("$")
            label = f"{path.split('.')[-1]} ({module})" if path else module
            rows.append((label,) + figures(kind))
    rows.sort()

    print(f"{'unit':<44} {'cells':>8} {'flops':>7} {'macros':>6} {'area_um2':>10}")
    for name, cells, flops, macros, area in rows:
        print(f"{name:<44} {cells:>8} {flops:>7} {macros:>6} {area:>10.1f}")
    cells, flops, macros, area = figures(top)
    glue = cells - sum(row[1] for row in rows)
    print(f"{'(top level)':<44} {glue:>8}")
    print(f"{'total':<44} {cells:>8} {flops:>7} {macros:>6} {area:>10.1f}")
    vt = {"SL": 0, "L": 0, "R": 0}
    for kind, count in leaves(top).items():
        match = VT.search(kind)
        if match:
            vt[match.group(1)] += count
    print("vt_share " + " ".join(f"{key}VT={100.0 * value / max(cells, 1):.1f}%" for key, value in vt.items()))


if __name__ == "__main__":
    main()
