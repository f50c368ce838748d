# -----------------------------------------------------------------------------
# scan_stitch.py : stitch the scan flops into chains by placement
# -----------------------------------------------------------------------------
"""openroad -python flow/scan_stitch.py INPUT OUTPUT --report FILE [--verilog FILE]
openroad -python flow/scan_stitch.py INPUT --check FILE"""

import argparse
import math
import re
import sys

import odb
from openroad import Design, Tech

CORE_CHAINS = 16
DOMAINS = ("core_clk", "apb_pclk")
SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_(L|R|SL)$")
PLAIN_FLOP = re.compile(r"^(DFF|SDF|ASYNC|DHL|DLL)")
TIE_CELL = re.compile(r"^TIE(HI|LO)x")
BUFFER_CELL = re.compile(r"^(BUFx|HB\dx)")
INVERTER_CELL = re.compile(r"^INVx")
CLOCK_GATE = re.compile(r"^ICGx")

# Always left out, whatever the hierarchy in the database says
SYNCHRONIZER_PATHS = ("u_core_reset_sync/", "u_apb_reset_sync/")

errors = []


def error(message):
    errors.append(message)
    if len(errors) <= 20:
        print(f"scan_stitch: ERROR {message}")


def plain(name):
    return name.replace("\\", "")


def signal_iterms(inst, direction):
    found = []
    for iterm in inst.getITerms():
        if iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
            continue
        if direction == "INPUT" and iterm.isInputSignal():
            found.append(iterm)
        elif direction == "OUTPUT" and iterm.isOutputSignal():
            found.append(iterm)
    return found


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


centres = {}


def centre(inst):
    key = inst.getId()
    if key not in centres:
        box = inst.getBBox()
        centres[key] = ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
    return centres[key]


def bterm_centre(bterm):
    box = bterm.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


# =============================================================================
# Synchronizer stages
# =============================================================================

def synchronizer_prefixes(block, netlist):
    prefixes = set(SYNCHRONIZER_PATHS)
    for modinst in block.getModInsts():
        if modinst.getMaster().getName().startswith("synchronizer"):
            prefixes.add(plain(modinst.getHierarchicalName()) + "/")

    # A flat database keeps no module instances, so the netlist's uniquified
    # module names (synchronizer$top.path) give the paths instead.
    if netlist:
        pattern = re.compile(r"^module \\?synchronizer\$[^.]+\.(\S+)")
        with open(netlist) as handle:
            for line in handle:
                match = pattern.match(line)
                if match:
                    prefixes.add(plain(match.group(1)).replace(".", "/") + "/")
    return sorted(prefixes)


def in_synchronizer(name, prefixes):
    name = plain(name)
    return any(name.startswith(prefix) for prefix in prefixes)


# =============================================================================
# Clock domains
# =============================================================================

def clock_root(net, cache):
    """Port that clocks the net, through buffers, inverters and clock gates,
    with the number of inversions on the way."""
    seen = []
    inversions = 0
    result = (None, 0)
    while net is not None and len(seen) < 200:
        if net.getId() in cache:
            root, more = cache[net.getId()]
            result = (root, None if root is None else inversions + more)
            break
        seen.append((net.getId(), inversions))
        ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            result = (ports[0].getName(), inversions)
            break
        source = driver(net)
        if source is None:
            break
        inst = source.getInst()
        master = inst.getMaster().getName()
        if CLOCK_GATE.match(master):
            net = inst.findITerm("CLK").getNet()
            continue
        inputs = signal_iterms(inst, "INPUT")
        if len(inputs) != 1 or not (BUFFER_CELL.match(master) or INVERTER_CELL.match(master)):
            break
        if INVERTER_CELL.match(master):
            inversions += 1
        net = inputs[0].getNet()
    root, total = result
    for net_id, before in seen:
        cache[net_id] = (root, None if root is None else total - before)
    return result


def reaches_port(net, port, cache, limit=64):
    """True when the net is the port's own net or is buffered from it."""
    path = []
    result = False
    while net is not None and len(path) < limit:
        if net.getId() in cache:
            result = cache[net.getId()]
            break
        path.append(net.getId())
        if any(bterm.getName() == port for bterm in net.getBTerms()):
            result = True
            break
        source = driver(net)
        if source is None or not BUFFER_CELL.match(source.getInst().getMaster().getName()):
            break
        net = signal_iterms(source.getInst(), "INPUT")[0].getNet()
    for net_id in path:
        cache[net_id] = result
    return result


# =============================================================================
# Chain order
# =============================================================================

def split_sizes(total, parts):
    return [total // parts + (1 if index < total % parts else 0) for index in range(parts)]


def serpentine(items, position=centre):
    """Orders items in horizontal bands, alternating direction. The band
    height of sqrt(3 A), with A the area per item, keeps the sum of the
    horizontal and vertical hops near its minimum."""
    if len(items) < 2:
        return list(items)
    xs = [position(item)[0] for item in items]
    ys = [position(item)[1] for item in items]
    width = max(max(xs) - min(xs), 1)
    height = max(max(ys) - min(ys), 1)
    band = max(math.sqrt(3.0 * width * height / len(items)), 1)
    bottom = min(ys)

    def key(item):
        x, y = position(item)
        row = int((y - bottom) // band)
        return (row, x if row % 2 == 0 else -x, y)

    return sorted(items, key=key)


def by_leaf_clock(flops):
    """Keeps the flops of one leaf clock net together. Chains are stitched
    after the clock tree, whose leaf nets are compact clusters, so a hop
    between flops of one leaf has no skew and needs no hold buffer. The
    leaves follow each other by their centres."""
    leaves = {}
    for flop in flops:
        net = flop.findITerm("CLK").getNet()
        leaves.setdefault(net.getId() if net is not None else -1, []).append(flop)

    def leaf_centre(members):
        points = [centre(flop) for flop in members]
        return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    # Within a leaf, each next flop is the nearest one left, starting from
    # the one nearest to where the previous leaf ended.
    ordered = []
    for members in serpentine(list(leaves.values()), leaf_centre):
        left = list(members)
        while left:
            if ordered:
                here = centre(ordered[-1])
                step = min(left, key=lambda flop: distance(centre(flop), here))
            else:
                step = serpentine(left)[0]
            left.remove(step)
            ordered.append(step)
    return ordered


def core_chains(flops):
    """Splits the core flops into four columns and each column into four
    cells of exactly the chain sizes, so every chain covers a compact area."""
    sizes = split_sizes(len(flops), CORE_CHAINS)
    columns = int(math.sqrt(CORE_CHAINS))
    per_column = CORE_CHAINS // columns
    by_x = sorted(flops, key=lambda flop: centre(flop))
    chains = []
    start = 0
    for column in range(columns):
        column_sizes = sizes[column * per_column:(column + 1) * per_column]
        members = by_x[start:start + sum(column_sizes)]
        start += sum(column_sizes)
        by_y = sorted(members, key=lambda flop: (centre(flop)[1], centre(flop)[0]))
        offset = 0
        for size in column_sizes:
            chains.append(by_leaf_clock(by_y[offset:offset + size]))
            offset += size
    return chains


# =============================================================================
# Connections
# =============================================================================

def port_net(block, name):
    """Net that the input port drives, past any input port buffers."""
    bterm = block.findBTerm(name)
    if bterm is None:
        error(f"no port {name}")
        return None
    net = bterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, name)
        bterm.connect(net)
    while True:
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        if len(loads) != 1 or not BUFFER_CELL.match(loads[0].getInst().getMaster().getName()):
            return net
        output = signal_iterms(loads[0].getInst(), "OUTPUT")[0].getNet()
        if output is None:
            return net
        net = output


# The placement stage buffers every connected input port, and scan_in had
# no load then. Run 21's sign-off failed port_buffers at scan_in[5], the one
# chain input that hold repair left without a buffer, so each scan_in gets
# the other inputs' buffer here, at its pin.
PORT_BUFFER = "BUFx4_ASAP7_75t_L"


def buffered_port_net(block, name):
    """Net behind the input port's buffer, adding the buffer if it has none."""
    net = port_net(block, name)
    bterm = block.findBTerm(name)
    if net is None or bterm is None or net.getName() != bterm.getNet().getName():
        return net
    master = block.getDataBase().findMaster(PORT_BUFFER)
    if master is None:
        error(f"no master {PORT_BUFFER}")
        return None
    buffer = odb.dbInst_create(block, master, f"scan_input_buffer_{plain(name).replace('[', '_').replace(']', '')}")
    x, y = bterm_centre(bterm)
    core = block.getCoreArea()
    buffer.setLocation(min(max(int(x), core.xMin()), core.xMax() - master.getWidth()),
                       min(max(int(y), core.yMin()), core.yMax() - master.getHeight()))
    buffer.setPlacementStatus("PLACED")
    for iterm in buffer.getITerms():
        supply = {"POWER": "VDD", "GROUND": "VSS"}.get(iterm.getMTerm().getSigType())
        if supply:
            if block.findNet(supply) is None:
                error(f"no supply net {supply}")
                return None
            iterm.connect(block.findNet(supply))
    signal_iterms(buffer, "INPUT")[0].connect(net)
    output = odb.dbNet_create(block, f"{plain(name).replace('[', '_').replace(']', '')}_buffered")
    signal_iterms(buffer, "OUTPUT")[0].connect(output)
    return output


def free_scan_output(block, index):
    """Finds the tie cell that drives scan_out[index], possibly through
    buffers, and detaches its load. Returns the pin or port to connect."""
    bterm = block.findBTerm(f"scan_out[{index}]")
    if bterm is None:
        error(f"no port scan_out[{index}]")
        return None
    net = bterm.getNet()
    load = bterm
    while net is not None:
        source = driver(net)
        if source is None:
            break
        master = source.getInst().getMaster().getName()
        if TIE_CELL.match(master):
            tie = source.getInst()
            load.disconnect()
            remaining = [iterm for iterm in net.getITerms() if not iterm.isOutputSignal()]
            if not remaining and not net.getBTerms():
                odb.dbInst_destroy(tie)
                odb.dbNet_destroy(net)
                return load, True
            return load, False
        if not BUFFER_CELL.match(master):
            error(f"scan_out[{index}] is driven by {plain(source.getInst().getName())} ({master}), not a tie")
            return None
        load = signal_iterms(source.getInst(), "INPUT")[0]
        net = load.getNet()
    # an undriven port
    if load is bterm and net is not None:
        load.disconnect()
        if not net.getITerms() and not net.getBTerms():
            odb.dbNet_destroy(net)
    return load, False


def output_net(block, flop):
    iterm = flop.findITerm("QN")
    net = iterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, plain(flop.getName()) + "_scan_out")
        iterm.connect(net)
    return net


def trace_chain(block, index, limit):
    """Flops met from scan_in[index] along SI pins until scan_out[index],
    or None if the walk breaks off."""
    net = port_net(block, f"scan_in[{index}]")
    count = 0
    while net is not None and count <= limit:
        if drives_port(net, f"scan_out[{index}]"):
            return count
        scan_inputs = scan_inputs_of(net)
        if len(scan_inputs) != 1:
            return None
        net = scan_inputs[0].getInst().findITerm("QN").getNet()
        count += 1
    return None


def scan_inputs_of(net, depth=16):
    """SI pins that the net reaches directly or through buffers, which
    repair adds after stitching (hold buffers, port buffers)."""
    found = []
    frontier = [net]
    seen = {net.getId()}
    for _ in range(depth + 1):
        following = []
        for current in frontier:
            for iterm in current.getITerms():
                master = iterm.getInst().getMaster().getName()
                if iterm.getMTerm().getName() == "SI" and SCAN_FLOP.match(master):
                    found.append(iterm)
                elif iterm.isInputSignal() and BUFFER_CELL.match(master):
                    output = signal_iterms(iterm.getInst(), "OUTPUT")[0].getNet()
                    if output is not None and output.getId() not in seen:
                        seen.add(output.getId())
                        following.append(output)
        frontier = following
    return found


def drives_port(net, port, depth=16):
    if any(bterm.getName() == port for bterm in net.getBTerms()):
        return True
    if depth == 0:
        return False
    for iterm in net.getITerms():
        if iterm.isInputSignal() and BUFFER_CELL.match(iterm.getInst().getMaster().getName()):
            output = signal_iterms(iterm.getInst(), "OUTPUT")[0].getNet()
            if output is not None and drives_port(output, port, depth - 1):
                return True
    return False


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input")
    parser.add_argument("output", nargs="?")
    parser.add_argument("--report")
    parser.add_argument("--check", help="chain report to hold a stitched database to")
    parser.add_argument("--order", help="one line per flop: chain, position, instance")
    parser.add_argument("--verilog", help="netlist of the stitched database")
    parser.add_argument("--netlist", help="synthesized netlist, for synchronizer paths")
    args = parser.parse_args()

    tech = Tech()
    design = Design(tech)
    design.readDb(args.input)
    block = design.getBlock()
    microns = block.getDbUnitsPerMicron()
    if args.check:
        return check(block, args.check)
    if not args.output or not args.report:
        sys.exit("scan_stitch: OUTPUT and --report are needed to stitch")

    # Flops and domains
    prefixes = synchronizer_prefixes(block, args.netlist)
    print(f"scan_stitch: synchronizers {' '.join(prefix.rstrip('/') for prefix in prefixes)}")

    cache = {}
    members = {domain: [] for domain in DOMAINS}
    kept = 0
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if not PLAIN_FLOP.match(master):
            continue
        name = inst.getName()
        if in_synchronizer(name, prefixes):
            if SCAN_FLOP.match(master):
                error(f"synchronizer stage {plain(name)} is a scan flop")
            kept += 1
            continue
        if not SCAN_FLOP.match(master):
            error(f"{plain(name)} ({master}) is not a scan flop")
            continue
        root, inversions = clock_root(inst.findITerm("CLK").getNet(), cache)
        if root not in DOMAINS:
            error(f"{plain(name)} is clocked from {root or 'no port'}")
            continue
        if inversions % 2:
            error(f"{plain(name)} is clocked on the falling edge of {root}")
            continue
        members[root].append(inst)
    print(f"scan_stitch: {len(members['core_clk'])} core_clk and "
          f"{len(members['apb_pclk'])} apb_pclk scan flops, {kept} synchronizer flops left out")
    if len(members["core_clk"]) < CORE_CHAINS or not members["apb_pclk"]:
        error("too few scan flops for the chains")

    # Scan enable
    enable_net = port_net(block, "scan_en")
    if enable_net is None:
        return finish()

    enabled = {}
    rewired = 0
    for flops in members.values():
        for flop in flops:
            iterm = flop.findITerm("SE")
            if not reaches_port(iterm.getNet(), "scan_en", enabled):
                iterm.disconnect()
                iterm.connect(enable_net)
                rewired += 1
    gates = [inst for inst in block.getInsts() if CLOCK_GATE.match(inst.getMaster().getName())]
    ungated = [plain(gate.getName()) for gate in gates
               if not reaches_port(gate.findITerm("SE").getNet(), "scan_en", enabled)]
    for name in ungated:
        error(f"clock gate {name} takes its test enable from elsewhere than scan_en")
    print(f"scan_stitch: {rewired} SE pins connected to scan_en, "
          f"{len(gates) - len(ungated)} of {len(gates)} clock gates enabled by scan_en")

    if errors:
        return finish()

    # Order
    chains = core_chains(members["core_clk"])
    chains.append(by_leaf_clock(members["apb_pclk"]))
    domains = ["core_clk"] * CORE_CHAINS + ["apb_pclk"]

    # Stitch
    for flops in chains:
        for flop in flops:
            flop.findITerm("SI").disconnect()

    rows = []
    removed_ties = 0
    for index, flops in enumerate(chains):
        net = buffered_port_net(block, f"scan_in[{index}]")
        freed = free_scan_output(block, index)
        if net is None or freed is None:
            continue
        end, removed = freed
        removed_ties += removed
        previous = bterm_centre(block.findBTerm(f"scan_in[{index}]"))
        wire = 0
        for flop in flops:
            flop.findITerm("SI").connect(net)
            net = output_net(block, flop)
            wire += distance(previous, centre(flop))
            previous = centre(flop)
        end.connect(net)
        wire += distance(previous, bterm_centre(block.findBTerm(f"scan_out[{index}]")))
        rows.append((index, domains[index], len(flops), "odd" if len(flops) % 2 else "even",
                     wire / microns, plain(flops[0].getName()), plain(flops[-1].getName())))
    print(f"scan_stitch: {removed_ties} tie cells removed from scan_out")

    # Checks on the result
    looped = sum(1 for flops in chains for flop in flops
                 if flop.findITerm("SI").getNet() is not None
                 and flop.findITerm("SI").getNet().getId() == flop.findITerm("QN").getNet().getId())
    if looped:
        error(f"{looped} SI pins still on their own QN")
    core_lengths = [len(flops) for flops in chains[:CORE_CHAINS]]
    if max(core_lengths) - min(core_lengths) > 1:
        error(f"core chains unbalanced: {min(core_lengths)} to {max(core_lengths)}")
    if sum(len(flops) for flops in chains) != sum(len(flops) for flops in members.values()):
        error("chains do not hold every scan flop exactly once")
    for index, flops in enumerate(chains):
        for end in (flops[0], flops[-1]):
            if in_synchronizer(end.getName(), prefixes):
                error(f"chain ends on synchronizer stage {plain(end.getName())}")
        traced = trace_chain(block, index, len(flops) + 1)
        if traced != len(flops):
            error(f"chain {index} traces to {traced} flops in the database, {len(flops)} were stitched")

    write_report(args.report, args.input, rows, kept)
    if args.order:
        with open(args.order, "w") as handle:
            for index, flops in enumerate(chains):
                for position, flop in enumerate(flops):
                    handle.write(f"{index} {position} {plain(flop.getName())}\n")

    if errors:
        return finish()
    design.writeDb(args.output)
    if args.verilog:
        design.evalTclString(f"write_verilog {args.verilog}")
    return finish()


def check(block, report):
    """Traces every chain of an already stitched database, for example after
    repair or the clock tree, and compares it with the chain report."""
    lengths = {}
    with open(report) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                fields = line.split()
                lengths[int(fields[0])] = int(fields[2])
    if sorted(lengths) != list(range(CORE_CHAINS + 1)):
        error(f"{report} does not list chains 0 to {CORE_CHAINS}")
    for index, length in sorted(lengths.items()):
        traced = trace_chain(block, index, length + 1)
        print(f"scan_stitch: chain {index:2d} length {length:5d} traced {traced}")
        if traced != length:
            error(f"chain {index} traces to {traced} flops, the report gives {length}")
    return finish()


def write_report(path, source, rows, kept):
    total = sum(row[2] for row in rows)
    with open(path, "w") as handle:
        handle.write(f"# scan chains of {source}\n")
        handle.write(f"# chains {len(rows)}  scan flops {total}  synchronizer flops {kept}\n")
        handle.write("# inversion odd: scan_out is the complement of scan_in, length cycles later\n")
        handle.write(f"# {'chain':<6} {'domain':<9} {'length':>6} {'inversion':>9} {'wire_um':>9}  first  last\n")
        for index, domain, length, parity, wire, first, last in rows:
            handle.write(f"{index:<8} {domain:<9} {length:>6} {parity:>9} {wire:>9.0f}  {first}  {last}\n")
    with open(path) as handle:
        sys.stdout.write(handle.read())


def finish():
    if errors:
        print(f"scan_stitch: FAIL, {len(errors)} errors")
        sys.exit(1)
    print("scan_stitch: PASS")
    sys.exit(0)


if __name__ == "__main__":
    main()
