#!/usr/bin/env python3
"""power_split.py : the sign-off power by kind of cell, for the integration notes

Reads a sign-off output folder of `signoff run`: power/instances.tsv (each
instance's internal, switching and leakage power at the command's power
corner) and layout/final.v (the flat netlist that the command read). The
clock tree is traced in the netlist from the clock ports through buffers,
inverters and clock gates (CLK to GCLK) to the first register or macro
pin; every cell on that trace counts as clock tree. The rest is split into
macros (cells without the standard cell suffix), registers (flops and
latches), logic (all other cells, repair and hold buffers included) and
physical cells (taps, fill and decap, which the netlist leaves out).

Usage: power_split.py SIGNOFF_OUT [--clocks core_clk,apb_pclk]
Prints one row per kind: count, internal, switching, leakage and total in
mW, and the share of the total. Fails when a file is missing, a line does
not parse, or an instance of the power list is not in the netlist.
"""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

CELL_SUFFIX = "_ASAP7_75t_"
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|SDFH|SDFL|ASYNC)")
BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")
GATE = re.compile(r"^ICG")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INST = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)$")
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def parse_netlist(path):
    """instances: name -> (cell, {pin: net}); loads: net -> [(inst, pin)]"""
    text = path.read_text()
    body = text.split(";")
    cells, pins = {}, {}
    loads = defaultdict(list)
    for stmt in body:
        stmt = " ".join(stmt.split())
        if not stmt or stmt.startswith(("module", "input", "output", "wire", "inout", "endmodule", "assign")):
            continue
        m = INST.match(stmt)
        if not m:
            raise SystemExit(f"power_split: unparsed netlist statement: {stmt[:120]}")
        cell, name, rest = m.group(1), m.group(2).strip(), m.group(3)
        if name.startswith("\\"):
            name = name[1:]
        conn = {}
        for pin, net in PIN.findall(rest):
            net = net.strip()
            if net.startswith("\\"):
                net = net[1:]
            conn[pin] = net
        cells[name] = cell
        pins[name] = conn
        for pin, net in conn.items():
            loads[net].append((name, pin))
    return cells, pins, loads


def clock_tree(cells, pins, loads, roots):
    """cells on the clock's trace from each root port"""
    tree = set()
    todo = list(roots)
    seen = set(todo)
    while todo:
        net = todo.pop()
        for inst, pin in loads.get(net, []):
            base = cells[inst].split(CELL_SUFFIX)[0]
            outs = []
            if GATE.match(base) and pin == "CLK":
                outs = [pins[inst].get("GCLK")]
            elif BUFFER.match(base) and pin == "A":
                outs = [pins[inst].get("Y")]
            else:
                continue
            tree.add(inst)
            for out in outs:
                if out and out not in seen:
                    seen.add(out)
                    todo.append(out)
    return tree


def main():
    ap = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    ap.add_argument("out", type=Path, help="sign-off output folder")
    ap.add_argument("--clocks", default="core_clk,apb_pclk")
    args = ap.parse_args()
    power = args.out / "power" / "instances.tsv"
    netlist = args.out / "layout" / "final.v"
    for f in (power, netlist):
        if not f.is_file():
            raise SystemExit(f"power_split: missing {f}")
    cells, pins, loads = parse_netlist(netlist)
    tree = clock_tree(cells, pins, loads, args.clocks.split(","))
    if not tree:
        raise SystemExit("power_split: no clock tree cell found from " + args.clocks)
    sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    with power.open() as fh:
        header = fh.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise SystemExit(f"power_split: unexpected header {header}")
        for n, line in enumerate(fh, 2):
            f = line.rstrip("\n").split("\t")
            if len(f) < 6:
                raise SystemExit(f"power_split: {power}:{n} does not parse")
            name, cell = f[0], f[1]
            base = cell.split(CELL_SUFFIX)[0]
            if name not in cells and PHYSICAL.match(cell):
                kind = "physical"
            elif name not in cells:
                raise SystemExit(f"power_split: {name} of {power} is not in {netlist}")
            elif CELL_SUFFIX not in cell:
                kind = "macros"
            elif name in tree:
                kind = "clock tree"
            elif REGISTER.match(base):
                kind = "registers"
            else:
                kind = "logic"
            row = sums[kind]
            row[0] += 1
            for i in range(3):
                row[1 + i] += float(f[2 + i])
            row[4] += float(f[5])
    total = sum(r[4] for r in sums.values())
    print(f"{'kind':<12} {'cells':>8} {'internal':>10} {'switching':>10} {'leakage':>10} {'total':>10} {'share':>7}")
    for kind in ("macros", "clock tree", "registers", "logic", "physical"):
        r = sums[kind]
        print(f"{kind:<12} {r[0]:>8} {r[1]*1e3:>10.2f} {r[2]*1e3:>10.2f} {r[3]*1e3:>10.3f} {r[4]*1e3:>10.2f} "
              f"{100*r[4]/total:>6.1f}%")
    print(f"{'all':<12} {sum(r[0] for r in sums.values()):>8} {'':>10} {'':>10} {'':>10} {total*1e3:>10.2f}  (mW)")


if __name__ == "__main__":
    sys.exit(main())
