#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_shift_sim.py : gate-level shift and load test of the chains
# -----------------------------------------------------------------------------
"""scan_shift_sim.py --netlist NETLIST --chains CHAINS --order ORDER --work DIR"""

import argparse
import os
import random
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHAINS = 17
VT_SUFFIX = re.compile(r"(_ASAP7_75t_)(L|SL)\b")
EMPTY_INSTANCE = re.compile(r"^\s*\S+\s+\S+\s*\(\);\s*$", re.MULTILINE)
INSTANCE = re.compile(r"^\s*(?!module\b)(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);[ \t]*$", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(((?:\{[^}]*\})|[^()]*?)\)(?=\s*[,)]|\s*$)", re.DOTALL)
WIRE = re.compile(r"^\s*wire\s+(\\\S+\s|\w+)\s*;[ \t]*\n", re.MULTILINE)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+\s|[\w\[\]']+)\s*;", re.MULTILINE)
OUTPUT = re.compile(r"\boutput\s+(?:reg\s+|logic\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([^;)]*)")
PIN_START = re.compile(r"(?:^|,)\s*\.\w+\(")
FLOP_CELL = re.compile(r"^(SDF|DFF)")
GATE_CELL = re.compile(r"^ICG")

# Under Icarus the kit flops' output gate gets a delay, because zero-delay
# flops behind a clock gate would otherwise sample their neighbours' new
# values.
FLOP_OUTPUT = "buf (QN, int_fwire_IQN);"
DELAYED_OUTPUT = "buf #(0.05) (QN, int_fwire_IQN);"

KIT_MODELS = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v")
SEQ_MODEL = "asap7sc7p5t_SEQ_RVT_TT_220101.v"
MACRO_MODELS = ("tb/models/fakeram7_2048x39.sv", "tb/models/fakeram_256x128.sv")
FLOP_MODELS = "tb/scan/flop_models.v"

# 0011 and 0101 runs, then a walking one
HEAD = [0, 0, 1, 1] * 4 + [0, 1] * 8 + [0] * 8 + [1] + [0] * 15


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            chains[int(fields[0])] = {"domain": fields[1], "length": int(fields[2]),
                                      "odd": fields[3] == "odd"}
    if sorted(chains) != list(range(CHAINS)):
        sys.exit(f"scan_shift_sim: {path} lists chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    return chains


def read_order(path, chains):
    order = {index: [] for index in chains}
    with open(path) as handle:
        for line in handle:
            index, position, name = line.split()
            if int(position) != len(order[int(index)]):
                sys.exit(f"scan_shift_sim: {path} is out of order at chain {index} position {position}")
            order[int(index)].append(name)
    for index, info in chains.items():
        if len(order[index]) != info["length"]:
            sys.exit(f"scan_shift_sim: chain {index} has {len(order[index])} flops in the order file "
                     f"and length {info['length']} in the report")
    return order


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


# =============================================================================
# Netlist
# =============================================================================

def instance_span(text, name):
    header = re.compile(r"^\s*\w+\s+" + re.escape(escaped(name).rstrip()) + r"\s*\(",
                        re.MULTILINE)
    match = header.search(text)
    if match is None:
        sys.exit(f"scan_shift_sim: instance {name} not found in the netlist")
    return match.start(), text.index(");", match.end()) + 2


def pin_net(text, span, pin):
    match = re.compile(r"\." + pin + r"\(\s*(.*?)\s*\)").search(text, span[0], span[1])
    if match is None:
        sys.exit(f"scan_shift_sim: no pin {pin} in {text[span[0]:span[0] + 80]}")
    return match


def set_pin(text, name, pin, net):
    span = instance_span(text, name)
    match = pin_net(text, span, pin)
    return text[:match.start(1)] + net + text[match.end(1):]


def get_pin(text, name, pin):
    return pin_net(text, instance_span(text, name), pin).group(1)


def break_chain(text, order, kind, chain, position):
    flops = order[chain]
    if position + 2 >= len(flops) or position < 1:
        sys.exit(f"scan_shift_sim: position {position} is not inside chain {chain}")
    if kind == "cut":
        print(f"scan_shift_sim: cutting SI of chain {chain} position {position} ({flops[position]})")
        return set_pin(text, flops[position], "SI", "")

    # a b c d becomes a c b d
    b, c, d = flops[position], flops[position + 1], flops[position + 2]
    print(f"scan_shift_sim: swapping chain {chain} positions {position} and {position + 1} ({b}, {c})")
    into_b, into_c, into_d = (get_pin(text, name, "SI") for name in (b, c, d))
    text = set_pin(text, c, "SI", into_b)
    text = set_pin(text, b, "SI", into_d)
    return set_pin(text, d, "SI", into_c)


def cell_outputs(model_files):
    """Output pins of every cell model, from its port declarations."""
    outputs = {}
    for path in model_files:
        with open(path) as handle:
            text = handle.read()
        for module in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.MULTILINE | re.DOTALL):
            names = outputs.setdefault(module.group(1), set())
            for declaration in OUTPUT.finditer(module.group(2)):
                for name in declaration.group(1).split(","):
                    name = name.strip()
                    if not re.fullmatch(r"\w+", name):
                        break
                    names.add(name)
    return outputs


def pin_nets(value):
    value = value.strip()
    if value.startswith("{"):
        return [net.strip() for net in value[1:-1].split(",") if net.strip()]
    return [value] if value else []


def prune(text, outputs):
    """Removes the cells whose outputs reach only flop D pins or macros.
    With SE held high a scan flop ignores D, so they cannot act on the
    shift, while every cell in the cones of CLK, SE, SI, the clock gates'
    pins and scan_out stays."""
    instances = []
    for match in INSTANCE.finditer(text):
        pins = {pin: pin_nets(value) for pin, value in PIN.findall(match.group(3))}
        if len(pins) != len(PIN_START.findall(match.group(3))):
            sys.exit(f"scan_shift_sim: cannot read the pins of {match.group(2).strip()}")
        instances.append((match, pins))

    driver = {}
    for number, (match, pins) in enumerate(instances):
        cell = match.group(1)
        if cell not in outputs:
            sys.exit(f"scan_shift_sim: no model for cell {cell}")
        for pin in outputs[cell]:
            for net in pins.get(pin, []):
                driver[net] = number

    needed = [f"scan_out[{index}]" for index in range(CHAINS)]
    for match, pins in instances:
        cell = match.group(1)
        if FLOP_CELL.match(cell):
            needed += [net for pin in ("CLK", "SE", "SI") for net in pins.get(pin, [])]
        elif GATE_CELL.match(cell):
            needed += [net for pin, nets in pins.items() if pin not in outputs[cell] for net in nets]

    kept = set()
    seen = set()
    while needed:
        net = needed.pop()
        if net in seen:
            continue
        seen.add(net)
        number = driver.get(net)
        if number is None or number in kept:
            continue
        kept.add(number)
        match, pins = instances[number]
        cell = match.group(1)
        for pin, nets in pins.items():
            if pin in outputs[cell] or (FLOP_CELL.match(cell) and pin == "D"):
                continue
            needed += nets

    pieces = []
    position = 0
    removed = 0
    for number, (match, pins) in enumerate(instances):
        cell = match.group(1)
        pieces.append(text[position:match.start()])
        position = match.end()
        if FLOP_CELL.match(cell):
            statement = match.group(0)
            data = re.search(r"\.D\((.*?)\)(?=\s*[,)])", statement)
            if data:
                statement = statement[:data.start(1)] + "1'b0" + statement[data.end(1):]
            pieces.append(statement)
        elif number in kept:
            pieces.append(match.group(0))
        else:
            removed += 1
    pieces.append(text[position:])
    print(f"scan_shift_sim: {len(instances) - removed} of {len(instances)} cells kept for the shift")

    used = set(seen)
    for match in ASSIGN.finditer(text):
        used.update(name.strip() for name in match.groups())
    for number, (match, pins) in enumerate(instances):
        if number in kept or FLOP_CELL.match(match.group(1)):
            used.update(net for nets in pins.values() for net in nets)
    text = "".join(pieces)
    return WIRE.sub(lambda match: match.group(0) if match.group(1).strip() in used else "", text)


def prepare_netlist(source, target, order, args, models):
    with open(source) as handle:
        text = handle.read()
    text = EMPTY_INSTANCE.sub("", text)
    text = VT_SUFFIX.sub(r"\1R", text)
    if args.break_kind:
        text = break_chain(text, order, args.break_kind, args.break_chain, args.break_position)
    if not args.full:
        text = prune(text, cell_outputs(models))
    with open(target, "w") as handle:
        handle.write(text)


def without_modules(text, names):
    kept = []
    position = 0
    for match in re.finditer(r"^module\s+(\w+).*?^endmodule\s*$", text, re.MULTILINE | re.DOTALL):
        kept.append(text[position:match.start()])
        if match.group(1) not in names:
            kept.append(match.group(0))
        position = match.end()
    kept.append(text[position:])
    return "".join(kept)


def prepare_models(work, simulator="icarus"):
    """Kit cell models for the simulator. Icarus keeps the kit's flops with
    a delayed output. Verilator takes behavioural flops instead, and the
    kit's own are dropped from its copy of the sequential models."""
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    with open(os.path.join(kit, SEQ_MODEL)) as handle:
        text = handle.read()
    extra = []
    if simulator == "icarus":
        if FLOP_OUTPUT not in text:
            sys.exit(f"scan_shift_sim: {SEQ_MODEL} has no '{FLOP_OUTPUT}' to delay")
        text = text.replace(FLOP_OUTPUT, DELAYED_OUTPUT)
    else:
        flops = os.path.join(ROOT, FLOP_MODELS)
        with open(flops) as handle:
            names = set(re.findall(r"^module\s+(\w+)", handle.read(), re.MULTILINE))
        text = without_modules(text, names)
        extra = [flops]
    derived = os.path.join(work, SEQ_MODEL)
    with open(derived, "w") as handle:
        handle.write(text)
    return [os.path.join(kit, name) for name in KIT_MODELS] + [derived] + extra + \
        [os.path.join(ROOT, name) for name in MACRO_MODELS]


# =============================================================================
# Patterns
# =============================================================================

def patterns(chains, loads, seed):
    """Stream per chain: the head, then one block per load in which flop p
    receives bit `load` of its position, then a flush. Flops at positions
    differing in any of the low `loads` bits get different values in some
    load, so a swap of two of them shows."""
    longest = max(info["length"] for info in chains.values())
    cycles = len(HEAD) + loads * longest + longest
    generator = random.Random(seed)
    streams = {}
    for index, info in chains.items():
        stream = list(HEAD)
        for load in range(loads):
            block = [0] * longest
            for position in range(longest):
                # flop p holds s[T - p] inverted p + 1 times at the check time T
                block[longest - 1 - position] = ((position >> load) & 1) ^ ((position + 1) & 1)
            stream += block
        stream += [generator.randint(0, 1) for _ in range(cycles - len(stream))]
        streams[index] = stream
    return cycles, longest, streams


def write_data(work, chains, order, cycles, longest, streams, loads):
    stimulus, expected, checked = [], [], []
    for cycle in range(cycles):
        word_in = word_out = word_checked = 0
        for index, info in chains.items():
            word_in |= streams[index][cycle] << index
            source = cycle - info["length"] + 1
            if source >= 0:
                word_out |= (streams[index][source] ^ info["odd"]) << index
                word_checked |= 1 << index
        stimulus.append(word_in)
        expected.append(word_out)
        checked.append(word_checked)
    for name, words in (("stimulus", stimulus), ("expected", expected), ("checked", checked)):
        with open(os.path.join(work, f"{name}.hex"), "w") as handle:
            handle.write("".join(f"{word:05x}\n" for word in words))

    flops = [(index, position, name) for index in sorted(order)
             for position, name in enumerate(order[index])]
    with open(os.path.join(work, "flop_probe.svh"), "w") as handle:
        for number, (_, _, name) in enumerate(flops):
            handle.write(f"assign probe[{number}] = dut.{escaped(name)}.QN;\n")
    with open(os.path.join(work, "state.bin"), "w") as handle:
        for load in range(loads):
            check = len(HEAD) + (load + 1) * longest - 1
            for index, position, _ in flops:
                bit = streams[index][check - position] ^ ((position + 1) & 1)
                handle.write(f"{bit}\n")
    return flops


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--order", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--loads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--full", action="store_true", help="keep the cells that feed only D pins")
    parser.add_argument("--break", dest="break_kind", choices=("cut", "swap"))
    parser.add_argument("--break-chain", type=int, default=0)
    parser.add_argument("--break-position", type=int, default=10)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    chains = read_chains(args.chains)
    order = read_order(args.order, chains)

    models = prepare_models(args.work, args.simulator)
    netlist = os.path.join(args.work, "netlist.v")
    prepare_netlist(args.netlist, netlist, order, args, models)
    cycles, longest, streams = patterns(chains, args.loads, args.seed)
    flops = write_data(args.work, chains, order, cycles, longest, streams, args.loads)
    print(f"scan_shift_sim: {len(flops)} flops, longest chain {longest}, {cycles} shift cycles, "
          f"{args.loads} loads")

    parameters = {"CYCLES": cycles, "FLOPS": len(flops), "HEAD": len(HEAD), "LOAD": longest,
                  "LOADS": args.loads, "DATA": f'"{os.path.abspath(args.work)}"'}
    sources = [os.path.join(ROOT, "tb/scan/scan_shift_tb.sv"), netlist] + models
    if args.simulator == "icarus":
        image = os.path.join(args.work, "shift.vvp")
        build = ["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb", "-I", args.work]
        build += [f"-Pscan_shift_tb.{key}={value}" for key, value in parameters.items()]
        run = ["vvp", "-n", image]
    else:
        objects = os.path.join(args.work, "obj")
        build = ["verilator", "--binary", "--timing", "-j", str(args.threads), "-O1",
                 "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1",
                 "--top-module", "scan_shift_tb", "--Mdir", objects, "-I" + args.work,
                 "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD"]
        build += [f"-G{key}={value}" for key, value in parameters.items()]
        run = [os.path.join(objects, "Vscan_shift_tb")]
    build += sources

    log_path = os.path.join(args.work, "shift.log")
    with open(log_path, "w") as log:
        if subprocess.run(build, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            sys.exit(f"scan_shift_sim: FAIL, {build[0]} stopped (see {log_path})")
        result = subprocess.run(run, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        log.write(result.stdout)

    lines = result.stdout.splitlines()
    for line in lines:
        if line.startswith("CHAIN"):
            fields = line.split()
            index, count, first = int(fields[1]), int(fields[3]), int(fields[5])
            info = chains[index]
            status = "ok" if count == 0 else f"{count} errors from cycle {first}"
            print(f"  chain {index:2d} {info['domain']:<8} length {info['length']:5d} "
                  f"{'odd ' if info['odd'] else 'even'}  {status}")
        elif line.startswith("LOAD_MISMATCH"):
            number = int(line.split()[4])
            index, position, name = flops[number]
            print(f"  load mismatch: chain {index} position {position} {name}")
        elif line.startswith("LOADS"):
            print(f"  {line.lower()}")
    passed = "SHIFT PASS" in lines and result.returncode == 0
    print(f"scan_shift_sim: {'PASS' if passed else 'FAIL'}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
