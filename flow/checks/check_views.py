# -----------------------------------------------------------------------------
# check_views.py : hand-off views against the routed block
# -----------------------------------------------------------------------------
"""openroad -python flow/checks/check_views.py HANDOFF --tech-lef LEF
       --block slow=TIMING --block fast=TIMING --work DIR

Holds the LEF abstract of the hand-off folder to the netlist's ports, the pin
plan and the layer stack, and each timing model to the block's own port
timing (flow/checks/view_timing.tcl on the routed netlist and parasitics).
Prints one line per item and exits 1 if any fails."""

import argparse
import os
import re
import subprocess
import sys
from decimal import Decimal

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import PIN_SIDES  # noqa: E402

# die of the outline at RTL freeze, um
DIE_UM = (Decimal("381.348"), Decimal("317.52"))
TOP_LAYER = "M7"
SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}
TOLERANCE_PS = 5.0
CORNERS = ("slow", "fast")
ARCS = ("setup", "hold", "clock_to_output")
WORST_SHOWN = 8

results = []


def item(ok, name, detail=""):
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'}  {name}{'  ' + detail if detail else ''}")


class ParseError(Exception):
    pass


def nm(text):
    return int(Decimal(text) * 1000)


# =============================================================================
# Netlist ports
# =============================================================================

def netlist_ports(path, top):
    """Bit names and directions of the top module's ports, and its declarations."""
    names = None
    header = ""
    declared = {}
    declarations = []
    with open(path) as handle:
        for line in handle:
            if names is None:
                if header or re.match(rf"^\s*module\s+{re.escape(top)}\b", line):
                    header += line
                    if ");" in header:
                        inside = header[header.index("(") + 1:header.index(");")]
                        names = [name.strip() for name in inside.split(",") if name.strip()]
                continue
            match = re.match(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", line)
            if match:
                direction, msb, lsb, group = match.groups()
                for name in (n.strip() for n in group.split(",")):
                    declared[name] = (direction, msb, lsb)
                    declarations.append((direction, msb, lsb, name))
            if set(names) <= set(declared):
                break
    if names is None:
        raise ParseError(f"no module {top} in {path}")
    missing = [name for name in names if name not in declared]
    if missing:
        raise ParseError(f"ports without a declaration: {' '.join(missing[:5])}")
    bits = {}
    for name in names:
        direction, msb, lsb = declared[name]
        if msb is None:
            bits[name] = direction
        else:
            low, high = sorted((int(msb), int(lsb)))
            for index in range(low, high + 1):
                bits[f"{name}[{index}]"] = direction
    return bits, declarations


# =============================================================================
# LEF
# =============================================================================

def tech_layers(path):
    """Layer names in stack order, and the layers of each via the LEF defines."""
    layers, vias = [], {}
    via = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^LAYER\s+(\S+)\s*$", line)
            if match:
                layers.append(match.group(1))
                continue
            match = re.match(r"^VIA\s+(\S+)", line)
            if match:
                via = vias.setdefault(match.group(1), set())
                continue
            if via is not None:
                match = re.match(r"^\s*LAYER\s+(\S+)\s*;", line)
                if match:
                    via.add(match.group(1))
                if re.match(r"^END\s", line):
                    via = None
    if TOP_LAYER not in layers:
        raise ParseError(f"{TOP_LAYER} not among the layers of {path}")
    return layers, vias


def statements(path):
    """LEF statements as word lists with their line numbers."""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            yield number, words


class Abstract:
    def __init__(self):
        self.vias = {}
        self.macros = []
        self.size = None
        self.pins = {}
        self.obstructions = []


def geometry(words, number, shapes, layer):
    """One statement of a PORT or OBS; returns the current layer."""
    if words[0] == "LAYER":
        return words[1]
    if words[0] == "RECT":
        values = [w for w in words[1:] if w != ";"]
        if values[0] == "MASK":
            values = values[2:]
        if len(values) != 4 or layer is None:
            raise ParseError(f"line {number}: {' '.join(words)}")
        shapes.append(("rect", layer, tuple(nm(v) for v in values)))
        return layer
    if words[0] == "POLYGON":
        if layer is None:
            raise ParseError(f"line {number}: polygon without a layer")
        shapes.append(("polygon", layer, None))
        return layer
    if words[0] == "VIA":
        values = [w for w in words[1:] if w != ";"]
        if values[0] == "MASK":
            values = values[2:]
        shapes.append(("via", values[-1], None))
        return layer
    if words[0] in ("WIDTH", "CLASS"):
        return layer
    raise ParseError(f"line {number}: {' '.join(words)}")


def read_abstract(path):
    lef = Abstract()
    block = []
    via = None
    pin = None
    shapes = None
    layer = None
    for number, words in statements(path):
        keyword = words[0]
        context = block[-1] if block else None
        if keyword == "END":
            if not block:
                if words[1:] == ["LIBRARY"]:
                    continue
                raise ParseError(f"line {number}: END without a block")
            block.pop()
            if context == "PORT":
                layer = None
            continue
        if context is None:
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
                continue
            if keyword in ("UNITS", "PROPERTYDEFINITIONS"):
                block.append("SKIP")
            elif keyword == "VIA":
                via = lef.vias.setdefault(words[1], set())
                block.append("VIA")
            elif keyword == "MACRO":
                lef.macros.append(words[1])
                block.append("MACRO")
            else:
                raise ParseError(f"line {number}: {' '.join(words)}")
        elif context == "SKIP":
            continue
        elif context == "VIA":
            if keyword == "LAYERS":
                via.update(w for w in words[1:] if w != ";")
            elif keyword == "LAYER":
                via.add(words[1])
            elif keyword not in ("VIARULE", "CUTSIZE", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN",
                                 "OFFSET", "PATTERN", "RECT", "POLYGON", "RESISTANCE", "DEFAULT"):
                raise ParseError(f"line {number}: {' '.join(words)}")
        elif context == "MACRO":
            if keyword == "SIZE":
                if len(words) < 4 or words[2] != "BY":
                    raise ParseError(f"line {number}: {' '.join(words)}")
                lef.size = (Decimal(words[1]), Decimal(words[3]))
            elif keyword == "PIN":
                pin = lef.pins.setdefault(words[1], {"direction": None, "use": "SIGNAL", "shapes": []})
                block.append("PIN")
            elif keyword == "OBS":
                shapes, layer = lef.obstructions, None
                block.append("OBS")
            elif keyword not in ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE", "PROPERTY", "SOURCE", "EEQ"):
                raise ParseError(f"line {number}: {' '.join(words)}")
        elif context == "PIN":
            if keyword == "DIRECTION":
                pin["direction"] = words[1]
            elif keyword == "USE":
                pin["use"] = words[1]
            elif keyword == "PORT":
                shapes, layer = pin["shapes"], None
                block.append("PORT")
            elif not (keyword.startswith("ANTENNA") or keyword in ("SHAPE", "MUSTJOIN", "PROPERTY", "TAPERRULE")):
                raise ParseError(f"line {number}: {' '.join(words)}")
        elif context in ("PORT", "OBS"):
            layer = geometry(words, number, shapes, layer)
        else:
            raise ParseError(f"line {number}: {' '.join(words)}")
    if block:
        raise ParseError(f"{block[-1]} block not closed at the end of the file")
    return lef


def shape_layers(shape, vias):
    kind, name, _ = shape
    if kind != "via":
        return {name}
    if name not in vias:
        return {f"via {name} (undefined)"}
    return vias[name]


def check_lef(lef_path, ports, tech_path, top):
    try:
        order, tech_vias = tech_layers(tech_path)
        lef = read_abstract(lef_path)
    except (OSError, ParseError) as error:
        item(False, "lef read", str(error))
        return
    item(lef.macros == [top], "lef read", f"{lef_path}: macros {' '.join(lef.macros) or 'none'}")
    vias = dict(tech_vias)
    vias.update(lef.vias)
    allowed = set(order[:order.index(TOP_LAYER) + 1])

    # size
    size = lef.size
    item(size == DIE_UM, "lef size",
         f"{size[0]} x {size[1]} um, die {DIE_UM[0]} x {DIE_UM[1]} um" if size else "no SIZE")

    # pins against the netlist
    signal = {name: pin for name, pin in lef.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    supply = {name: pin["use"] for name, pin in lef.pins.items() if pin["use"] in ("POWER", "GROUND")}
    missing = sorted(set(ports) - set(signal))
    extra = sorted(set(signal) - set(ports)) + sorted(f"{n} ({u})" for n, u in supply.items()
                                                    if SUPPLY_PINS.get(n) != u)
    item(not missing and not extra and set(supply) == set(SUPPLY_PINS), "lef pins",
         f"{len(ports)} netlist ports, {len(signal)} signal pins, supply pins {' '.join(sorted(supply))}"
         + (f"; missing {' '.join(missing[:5])}" if missing else "")
         + (f"; extra {' '.join(extra[:5])}" if extra else ""))
    wrong = [f"{name} {pin['direction']} (netlist {ports[name]})" for name, pin in sorted(signal.items())
             if name in ports and (pin["direction"] or "").lower() != ports[name]]
    item(not wrong, "lef pin directions", f"{len(wrong)} differ" + (f": {'; '.join(wrong[:5])}" if wrong else ""))

    # pin edges from the floorplan's pin plan
    width, height = (nm(str(v)) for v in size or (0, 0))
    off_edge = []
    for name, pin in sorted(signal.items()):
        side = next((s for pattern, s in PIN_SIDES if pattern.match(name)), None)
        rects = [box for kind, _, box in pin["shapes"] if kind == "rect"]
        if side is None:
            off_edge.append(f"{name} has no side in the pin plan")
            continue
        if not rects:
            off_edge.append(f"{name} has no shape")
            continue
        for x1, y1, x2, y2 in rects:
            on_edge = {"W": x1 == 0, "E": x2 == width, "S": y1 == 0, "N": y2 == height}[side]
            inside = 0 <= x1 < x2 <= width and 0 <= y1 < y2 <= height
            if not (on_edge and inside):
                off_edge.append(f"{name} at ({x1 / 1000}, {y1 / 1000}) not on the {side} edge")
                break
    item(not off_edge, "lef pin sides", f"{len(signal)} pins; " + "; ".join(off_edge[:5]) if off_edge
         else f"{len(signal)} pins, each on the edge of its interface")

    # layers
    pin_layers = set()
    for pin in signal.values():
        for shape in pin["shapes"]:
            pin_layers |= shape_layers(shape, vias)
    item(bool(pin_layers) and pin_layers <= allowed, "lef pin layers",
         f"signal pins on {' '.join(sorted(pin_layers))}")
    used = {}
    for name, pin in lef.pins.items():
        for shape in pin["shapes"]:
            for layer in shape_layers(shape, vias):
                used.setdefault(layer, set()).add(f"pin {name}")
    for shape in lef.obstructions:
        for layer in shape_layers(shape, vias):
            used.setdefault(layer, set()).add("OBS")
    above = sorted(layer for layer in used if layer not in allowed)
    item(not above, f"lef no shape above {TOP_LAYER}",
         f"{len(used)} layers used" + "".join(f"; {layer} in {' '.join(sorted(used[layer])[:3])}" for layer in above))


# =============================================================================
# Timing models
# =============================================================================

def read_timing(path):
    arcs = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 6 or words[1] not in ARCS:
                raise ParseError(f"{path} line {number}: {line.strip()}")
            arcs[tuple(words[:5])] = float(words[5])
    return arcs


def write_wrapper(path, top, declarations):
    names = [name for _, _, _, name in declarations]
    lines = [f"module {top}_wrapper ({', '.join(names)});"]
    for direction, msb, lsb, name in declarations:
        lines.append(f"  {direction} {f'[{msb}:{lsb}] ' if msb is not None else ''}{name};")
    lines.append(f"  {top} u_block ({', '.join(f'.{n}({n})' for n in names)});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def model_timing(corner, lib, sdc, wrapper, top, work, sta, threads):
    output = os.path.join(work, f"model_{corner}.txt")
    log = os.path.join(work, f"model_{corner}.log")
    if os.path.exists(output):
        os.remove(output)
    environment = dict(os.environ, VIEW_LIBS=lib, VIEW_NETLIST=wrapper, VIEW_TOP=f"{top}_wrapper",
                       VIEW_SDC=sdc, OUTPUT=output)
    environment.pop("VIEW_SPEF", None)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "view_timing.tcl")
    with open(log, "w") as handle:
        status = subprocess.call([sta, "-threads", str(threads), "-no_init", "-no_splash", "-exit", script],
                                 stdout=handle, stderr=subprocess.STDOUT, env=environment)
    if status != 0 or not os.path.exists(output):
        raise ParseError(f"OpenSTA stopped with status {status} on {lib}, see {log}")
    return read_timing(output)


def check_timing(corner, model, block, worst):
    missing = sorted(set(block) - set(model))
    extra = sorted(set(model) - set(block))
    item(bool(block) and not missing and not extra, f"model {corner} arcs",
         f"{len(model)} arcs in the model, {len(block)} in the block"
         + (f"; missing {' '.join('/'.join(k[:2]) for k in missing[:4])}" if missing else "")
         + (f"; extra {' '.join('/'.join(k[:2]) for k in extra[:4])}" if extra else ""))
    for arc in ARCS:
        differences = sorted(((model[key] - block[key], key) for key in model
                              if key in block and key[1] == arc), key=lambda entry: -abs(entry[0]))
        if not differences:
            item(False, f"model {corner} {arc.replace('_', ' ')}", "no arc to compare")
            continue
        largest, key = differences[0]
        item(abs(largest) <= TOLERANCE_PS, f"model {corner} {arc.replace('_', ' ')}",
             f"{len(differences)} arcs, largest difference {largest:+.3f} ps at {key[0]} "
             f"(limit {TOLERANCE_PS:g} ps)")
        worst.extend((corner, difference, key, model[key], block[key]) for difference, key in differences)


def print_worst(worst):
    worst.sort(key=lambda entry: -abs(entry[1]))
    print(f"\nlargest differences, model less block, ps")
    print(f"{'corner':<7} {'port':<16} {'arc':<34} {'model':>9} {'block':>9} {'difference':>10}")
    for corner, difference, key, model, block in worst[:WORST_SHOWN]:
        arc = f"{key[1]} {key[2]} {key[3]}, data {key[4]}"
        print(f"{corner:<7} {key[0]:<16} {arc:<34} {model:9.3f} {block:9.3f} {difference:+10.3f}")


# =============================================================================
# Main
# =============================================================================

def pairs(values):
    found = {}
    for value in values or []:
        if "=" not in value:
            sys.exit(f"check_views: --block takes CORNER=PATH, not {value}")
        corner, path = value.split("=", 1)
        found[corner] = path
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("handoff")
    parser.add_argument("--top", default="yatton_idct")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--block", action="append", help="CORNER=TIMING, the block's port timing")
    parser.add_argument("--work", required=True)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    top = args.top
    netlist = os.path.join(args.handoff, f"{top}.v")
    lef = os.path.join(args.handoff, f"{top}.lef")
    libs = {corner: os.path.join(args.handoff, f"{top}_{corner}.lib") for corner in CORNERS}
    blocks = pairs(args.block)
    sdc = os.path.join(args.handoff, "model.sdc")
    os.makedirs(args.work, exist_ok=True)

    try:
        ports, declarations = netlist_ports(netlist, top)
    except (OSError, ParseError) as error:
        item(False, "netlist ports", str(error))
        ports, declarations = {}, []
    else:
        item(bool(ports), "netlist ports", f"{len(ports)} port bits of {top} in {netlist}")

    check_lef(lef, ports, args.tech_lef, top)

    worst = []
    wrapper = os.path.join(args.work, f"{top}_wrapper.v")
    if declarations:
        write_wrapper(wrapper, top, declarations)
    for corner in CORNERS:
        try:
            if not declarations:
                raise ParseError("no ports to build the model's wrapper from")
            if corner not in blocks:
                raise ParseError("no block timing given")
            block = read_timing(blocks[corner])
            model = model_timing(corner, libs[corner], sdc, wrapper, top, args.work, args.sta, args.threads)
        except (OSError, ParseError) as error:
            item(False, f"model {corner} arcs", str(error))
            continue
        check_timing(corner, model, block, worst)
    if worst:
        print_worst(worst)

    failed = results.count(False)
    print(f"check_views: {len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
