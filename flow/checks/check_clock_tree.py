# -----------------------------------------------------------------------------
# check_clock_tree.py : clock skew, insertion delay and macro offset
# -----------------------------------------------------------------------------
"""openroad -python flow/checks/check_clock_tree.py DATABASE --limits TOML
       [--sdc FILE] [--spef FILE] [--report FILE]

Times the database at the slow corner with propagated clocks and holds each
clock's tree to the limits file. Without --spef the wires are estimated from
the placement. The libraries and wire settings come from the flow's
environment (SLOW_LIBS, MACRO_LIBS, SET_RC). Prints one
line per item and exits 1 if any fails."""

import argparse
import os
import statistics
import sys
import tomllib

from openroad import Design, Tech, Timing

results = []


def item(ok, name, detail=""):
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'}  {name}{'  ' + detail if detail else ''}")


# =============================================================================
# Session
# =============================================================================

def open_design(args):
    # Design.readDb leaves the Python handle without a block, so the
    # database is read through Tcl.
    tech = Tech()
    design = Design(tech)
    tcl = design.evalTclString
    for lib in os.environ["SLOW_LIBS"].split() + os.environ["MACRO_LIBS"].split():
        tcl(f"read_liberty {lib}")
    tcl(f"read_db {args.database}")
    tcl("set ::clock_tree_built 1")
    tcl(f"read_sdc {args.sdc}")
    tcl("set_propagated_clock [all_clocks]")
    if args.spef:
        # The flow writes its SPEF with the divider | (flow/corners.tcl).
        with open(args.spef) as handle:
            header = [next(handle, "") for _ in range(40)]
        divider = next((line.split()[1] for line in header if line.startswith("*DIVIDER")), "/")
        tcl(f"sta::set_path_divider {{{divider}}}")
        tcl(f"read_spef {args.spef}")
        tcl("sta::set_path_divider /")
    else:
        tcl(f"source {os.environ['SET_RC']}")
        tcl("set_wire_rc -clock -layer M5")
        tcl("estimate_parasitics -placement")
    return tech, design


# =============================================================================
# Clock network
# =============================================================================

def is_gate(master):
    return master.getName().startswith("ICG")


def clock_input(inst):
    """The input of a buffer, inverter or clock gate that the clock passes."""
    for iterm in inst.getITerms():
        if iterm.isInputSignal() and iterm.getMTerm().getName() in ("A", "CLK"):
            return iterm
    return None


def root_of(net, design, memo):
    """Port at the root of a clock net and the first clock gate above it,
    through buffers, inverters and clock gates. The port is None where the
    net is not driven from a port that way."""
    trail = []
    found = (None, None)
    while net is not None:
        if net.getName() in memo:
            found = memo[net.getName()]
            break
        trail.append(net)
        bterms = [b for b in net.getBTerms() if b.getIoType() == "INPUT"]
        if bterms:
            found = (bterms[0].getName(), None)
            break
        drivers = [it for it in net.getITerms() if it.isOutputSignal()]
        if not drivers:
            break
        inst = drivers[0].getInst()
        master = inst.getMaster()
        if not (design.isBuffer(master) or design.isInverter(master) or is_gate(master)):
            break
        source = clock_input(inst)
        net = source.getNet() if source else None
    for net in reversed(trail):
        root, gate = found
        drivers = [it for it in net.getITerms() if it.isOutputSignal()]
        if drivers and is_gate(drivers[0].getInst().getMaster()):
            gate = drivers[0].getInst().getName().replace("\\", "")
        found = (root, gate)
        memo[net.getName()] = found
    return memo[trail[0].getName()] if trail else found


def sinks(block, design):
    """Clock pins of registers and of macros, each with its clock port and
    nearest clock gate. A clock pin on no net gets the port None."""
    memo = {}
    found = {"register": [], "macro": []}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            kind = "macro"
        elif design.isSequential(master) and not is_gate(master):
            kind = "register"
        else:
            continue
        for iterm in inst.getITerms():
            if not iterm.isInputSignal() or iterm.getMTerm().getName() not in ("CLK", "clk"):
                continue
            net = iterm.getNet()
            root, gate = root_of(net, design, memo) if net is not None else (None, None)
            found[kind].append((iterm, root, gate))
    return found


def neighbours(macro, design):
    """Clock pins of the registers that launch into the macro's inputs or
    capture its outputs, through combinational cells only."""
    registers = {}

    def visit(iterm):
        """Counts a register and stops at it, at a clock gate or at a macro."""
        inst = iterm.getInst()
        master = inst.getMaster()
        if master.isBlock() or is_gate(master):
            return True
        if design.isSequential(master):
            for pin in inst.getITerms():
                if pin.isInputSignal() and pin.getMTerm().getName() == "CLK":
                    registers[pin.getName()] = pin
            return True
        return False

    seen = set()
    for iterm in macro.getITerms():
        net = iterm.getNet()
        if net is None or iterm.getMTerm().getName() == "clk" or net.getSigType() in ("POWER", "GROUND"):
            continue
        backward = iterm.isInputSignal()
        stack = [net]
        while stack:
            net = stack.pop()
            if (net.getName(), backward) in seen:
                continue
            seen.add((net.getName(), backward))
            for other in net.getITerms():
                if other.getInst() == macro:
                    continue
                if backward and other.isOutputSignal() or not backward and other.isInputSignal():
                    if visit(other):
                        continue
                    for pin in other.getInst().getITerms():
                        if pin.getNet() is None or pin.getNet().getSigType() in ("POWER", "GROUND"):
                            continue
                        if backward and pin.isInputSignal() or not backward and pin.isOutputSignal():
                            stack.append(pin.getNet())
    return list(registers.values())


# =============================================================================
# Measures
# =============================================================================

def arrival_ps(timing, iterm):
    return 1e12 * timing.getPinArrival(iterm, Timing.Rise, Timing.Max)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("database")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--sdc", default=os.environ.get("SDC_FUNC", "constraints/func.sdc"))
    parser.add_argument("--spef")
    parser.add_argument("--report")
    args = parser.parse_args()
    with open(args.limits, "rb") as handle:
        limits = tomllib.load(handle)

    tech, design = open_design(args)
    block = design.getBlock()
    timing = Timing(design)
    found = sinks(block, design)
    lines = []

    orphans = [it.getInst().getName().replace("\\", "") for it, root, _ in found["macro"] if root is None]
    item(not orphans, "macro clock pins clocked",
         f"{len(found['macro']) - len(orphans)} of {len(found['macro'])} macros reach a clock port"
         + (f"; not {' '.join(orphans[:3])}" if orphans else ""))

    for clock, limit in limits["clock"].items():
        registers = [(it, gate) for it, root, gate in found["register"] if root == clock]
        macros = [it for it, root, _ in found["macro"] if root == clock]
        if not registers:
            item(False, f"{clock} registers", "no register is clocked from the port")
            continue
        times = [arrival_ps(timing, it) for it, _ in registers]
        unbuilt = sum(1 for it, _ in registers if it.getNet().getName() == clock)
        item(unbuilt == 0, f"{clock} tree built", f"{unbuilt} of {len(registers)} registers on the port net")
        skew = max(times) - min(times)
        item(max(times) <= limit["max_insertion_ps"], f"{clock} register insertion",
             f"{min(times):.1f} to {max(times):.1f} ps, mean {statistics.mean(times):.1f}, "
             f"limit {limit['max_insertion_ps']}")
        item(skew <= limit["max_skew_ps"], f"{clock} register skew",
             f"{skew:.1f} ps over {len(registers)} registers, limit {limit['max_skew_ps']}")
        lines.append(f"{clock:<10} registers {len(registers):6d}  insertion {min(times):7.1f} {max(times):7.1f}"
                     f"  mean {statistics.mean(times):7.1f}  skew {skew:6.1f}")

        # branches by clock gate, ungated registers first
        branches = {}
        for (iterm, gate), time in zip(registers, times):
            branches.setdefault(gate or "", []).append(time)
        means = {gate: statistics.mean(values) for gate, values in branches.items()}
        spread = max(means.values()) - min(means.values())
        item(spread <= limit["max_branch_spread_ps"], f"{clock} gated branch balance",
             f"branch means {min(means.values()):.1f} to {max(means.values()):.1f} ps over "
             f"{len(branches)} branches, limit {limit['max_branch_spread_ps']}")
        for gate in sorted(branches, key=lambda name: means[name]):
            values = branches[gate]
            lines.append(f"{'':<10} branch {gate or '(ungated)':<56} {len(values):6d}  "
                         f"{min(values):7.1f} {max(values):7.1f}  mean {means[gate]:7.1f}")

        expected = limit.get("macros", 0)
        item(len(macros) == expected, f"{clock} macro clock pins", f"{len(macros)} on the tree, {expected} expected")
        if not macros:
            continue
        macro_times = [arrival_ps(timing, it) for it in macros]
        low, high = limit["macro_offset_ps"]
        lines.append(f"{clock:<10} macros    {len(macros):6d}  insertion {min(macro_times):7.1f} "
                     f"{max(macro_times):7.1f}  skew {max(macro_times) - min(macro_times):6.1f}")
        for iterm, time in sorted(zip(macros, macro_times), key=lambda pair: pair[0].getInst().getName()):
            name = iterm.getInst().getName().replace("\\", "")
            near = neighbours(iterm.getInst(), design)
            if not near:
                item(False, f"{clock} macro offset {name}", "no register reaches the macro")
                continue
            mean = statistics.mean(arrival_ps(timing, it) for it in near)
            offset = time - mean
            item(low <= offset <= high, f"{clock} macro offset {name}",
                 f"{offset:+.1f} ps against {len(near)} registers (mean {mean:.1f}), limits {low} to {high}")
            lines.append(f"{'':<10} {name:<48} clk {time:7.1f}  registers {mean:7.1f}  offset {offset:+6.1f}")

    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    failed = results.count(False)
    print(f"check_clock_tree: {len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed or not results else 0)


if __name__ == "__main__":
    main()
