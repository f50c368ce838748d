# -----------------------------------------------------------------------------
# check_floorplan.py : placed database against the floorplan and scan targets
# -----------------------------------------------------------------------------
"""openroad -python flow/checks/check_floorplan.py DATABASE [--config TOML]

Reads a placed database and holds it to the floorplan plan of the
specification (section 10) and to the flow settings. Prints one line per
item and exits 1 if any fails."""

import argparse
import re
import sys

try:
    import tomllib
except ImportError:
    tomllib = None

import odb

# =============================================================================
# Targets
# =============================================================================

MAX_UTILIZATION = 0.60
ASPECT = (1.0, 1.5)
HALO_UM = 2.0
MAX_SLVT_SHARE = 0.25
MAX_GRID_TRACK_SHARE = 0.30
TOP_LAYER = "M7"
# Signals and the clock route on M2 to M6; M7 carries the grid only.
SIGNAL_TOP_LAYER = "M6"
LEGAL_ORIENTATIONS = {"R0", "MY", "MX", "R180"}
TOLERANCE_UM = 0.5

# first supply feed of each net from the core origin, um, 50 um lattice
FEED_ORIGINS = {"VDD": (50.0, 31.6), "VSS": (25.0, 6.6)}
FEED_PITCH = 50.0

# Regions of the plan in core coordinates (x1, y1, x2, y2), um, for the
# trial core of 326 x 272 um. The east strip and the north strip keep their
# widths from the east and north edges when the core is sized otherwise.
def regions(width, height):
    return {
        "W": (0, 0, 192, 167),
        "L": (0, height - 97, 150, height),
        "T": (192, 0, width - 55, 170),
        "P": (width - 64, 0, width, height),
    }


# the side that each macro's pins face
FACING = {
    "W0": "E", "W1": "W", "W2": "E", "W3": "W", "W4": "E", "W5": "W", "W6": "E",
    "L0": "E", "L1": "W", "L2": "E", "L3": "W",
    "T0": "E", "T1": "E", "T2": "W", "T3": "W",
    "P0": "E", "P1": "E", "P2": "W", "P3": "W",
}
FLUSH = {
    "W": ("S",), "T0": ("S",), "T2": ("S",), "P0": ("S",), "P2": ("S", "E"), "P3": ("E",),
    "W0": ("S", "W"), "L": ("N",),
}
UNITS = {
    "u_dequantizer": ("W", "fakeram7_2048x39", 7),
    "u_chroma_from_luma": ("L", "fakeram_256x128", 4),
    "u_transpose_store": ("T", "fakeram_256x128", 4),
    "u_pixel_store": ("P", "fakeram_256x128", 4),
}

# pin sides by interface; y or x limits are checked against the macros
PIN_SIDES = (
    (re.compile(r"^coef_"), "W"),
    (re.compile(r"^pix_"), "E"),
    (re.compile(r"^apb_"), "N"),
    (re.compile(r"^(core_clk|core_rst_n|scan_en|scan_in|scan_out)"), "S"),
)

SCAN_CHAINS = 17

results = []


def item(ok, name, detail=""):
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'}  {name}{'  ' + detail if detail else ''}")


# =============================================================================
# Helpers
# =============================================================================

class Geometry:
    def __init__(self, block):
        self.block = block
        self.dbu = block.getDbUnitsPerMicron()
        core = block.getCoreArea()
        self.core = (core.xMin(), core.yMin(), core.xMax(), core.yMax())
        die = block.getDieArea()
        self.die = (die.xMin(), die.yMin(), die.xMax(), die.yMax())

    def um(self, value):
        return value / self.dbu

    def core_box_um(self, box):
        x0, y0 = self.core[0], self.core[1]
        return (self.um(box.xMin() - x0), self.um(box.yMin() - y0), self.um(box.xMax() - x0), self.um(box.yMax() - y0))


def macro_key(inst):
    name = inst.getName().replace("\\", "")
    match = re.match(r"^(u_[a-z_]+)/g_[a-z]+\[(\d+)\]\.u_sram/u_macro$", name)
    if not match or match.group(1) not in UNITS:
        return None
    letter, master, _ = UNITS[match.group(1)]
    if inst.getMaster().getName() != master:
        return None
    return f"{letter}{match.group(2)}"


def pin_side(inst):
    """Side of the macro's bounding box that its signal pins lie on."""
    box = inst.getBBox()
    sides = set()
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = iterm.getBBox()
        if pin.xMin() - box.xMin() < box.xMax() - pin.xMax():
            sides.add("W" if pin.xMin() == box.xMin() else "?")
        else:
            sides.add("E" if pin.xMax() == box.xMax() else "?")
    return sides


# =============================================================================
# Checks
# =============================================================================

def check_outline(geometry):
    width = geometry.um(geometry.core[2] - geometry.core[0])
    height = geometry.um(geometry.core[3] - geometry.core[1])
    aspect = width / height
    item(ASPECT[0] <= aspect <= ASPECT[1], "outline aspect", f"{width:.3f} x {height:.3f} um, {aspect:.2f}")


def check_utilization(geometry, block):
    core_area = geometry.um(geometry.core[2] - geometry.core[0]) * geometry.um(geometry.core[3] - geometry.core[1])
    # fill and decap cells are physical only and take no part in utilization
    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName().startswith(("FILLER", "DECAP")):
            continue
        area += geometry.um(master.getWidth()) * geometry.um(master.getHeight())
    share = area / core_area
    item(share <= MAX_UTILIZATION, "utilization", f"{100 * share:.1f}% of the core (limit {100 * MAX_UTILIZATION:.0f}%)")


def check_macros(geometry, block, tech):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    found = {}
    for inst in macros:
        key = macro_key(inst)
        if key is None:
            item(False, f"macro {inst.getName()}", "is not a store bank")
            continue
        found[key] = inst
    expected = {f"{letter}{i}" for letter, _, count in UNITS.values() for i in range(count)}
    item(set(found) == expected and len(macros) == 19, "macro count",
         f"{len(macros)} macros; missing {sorted(expected - set(found))}")

    grid = tech.getManufacturingGrid()
    m4 = [g for g in block.getTrackGrids() if g.getTechLayer().getName() == "M4"]
    m4_rows = set(m4[0].getGridY()) if m4 else set()
    for key in sorted(found):
        inst = found[key]
        box = inst.getBBox()
        x1, y1, x2, y2 = geometry.core_box_um(box)
        problems = []
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            problems.append(f"status {inst.getPlacementStatus()}")
        if inst.getOrient() not in LEGAL_ORIENTATIONS:
            problems.append(f"orientation {inst.getOrient()}")
        if box.xMin() % grid or box.yMin() % grid:
            problems.append("off the manufacturing grid")
        if box.xMin() < geometry.core[0] or box.yMin() < geometry.core[1] or \
                box.xMax() > geometry.core[2] or box.yMax() > geometry.core[3]:
            problems.append("outside the core")
        region = regions(geometry.um(geometry.core[2] - geometry.core[0]),
                         geometry.um(geometry.core[3] - geometry.core[1]))[key[0]]
        if x1 < region[0] - TOLERANCE_UM or y1 < region[1] - TOLERANCE_UM or \
                x2 > region[2] + TOLERANCE_UM or y2 > region[3] + TOLERANCE_UM:
            problems.append(f"outside its region {region}")
        sides = pin_side(inst)
        if sides != {FACING[key]}:
            problems.append(f"pins face {sorted(sides)}, expected {FACING[key]}")
        for edge in FLUSH.get(key, ()) + FLUSH.get(key[0], ()):
            gap = {"S": box.yMin() - geometry.core[1], "N": geometry.core[3] - box.yMax(),
                   "W": box.xMin() - geometry.core[0], "E": geometry.core[2] - box.xMax()}[edge]
            if gap != 0:
                problems.append(f"not flush with the {edge} core edge ({geometry.um(gap):.3f} um)")
        off_track = [it.getMTerm().getName() for it in inst.getITerms()
                     if it.getSigType() not in ("POWER", "GROUND") and m4_rows
                     and (it.getBBox().yMin() + it.getBBox().yMax()) // 2 not in m4_rows]
        if off_track:
            problems.append(f"{len(off_track)} pins off the M4 tracks")
        item(not problems, f"macro {key}", f"{inst.getOrient()} at ({x1:.3f}, {y1:.3f}) " + "; ".join(problems))

    for i, first in enumerate(macros):
        for second in macros[i + 1:]:
            a, b = first.getBBox(), second.getBBox()
            if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
                item(False, "macro overlap", f"{first.getName()} and {second.getName()}")
    return macros


def check_halos(geometry, block, macros, legalized):
    halo = int(round(HALO_UM * geometry.dbu))
    boxes = [(m.getBBox().xMin() - halo, m.getBBox().yMin() - halo,
              m.getBBox().xMax() + halo, m.getBBox().yMax() + halo, m.getName()) for m in macros]
    intruders = []
    unplaced = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            continue
        if not inst.isPlaced():
            unplaced += 1
            continue
        box = inst.getBBox()
        for x1, y1, x2, y2, name in boxes:
            if box.xMin() < x2 and x1 < box.xMax() and box.yMin() < y2 and y1 < box.yMax():
                intruders.append((inst.getName(), name))
                break
    if legalized:
        item(not intruders, "macro halos", f"{HALO_UM} um; {len(intruders)} cells inside"
             + (f", first {intruders[0][0]} at {intruders[0][1]}" if intruders else ""))
    else:
        print(f"NOTE  macro halos  not judged before legalization ({len(intruders)} cells inside for now)")
    item(unplaced == 0, "cells placed", f"{unplaced} unplaced")
    soft = [b for b in block.getBlockages() if b.isSoft()]
    item(len(soft) >= 8, "channel mouth blockages", f"{len(soft)} soft blockages")


def check_pins(geometry, block, macros):
    weight_top = max((m.getBBox().yMax() for m in macros if (macro_key(m) or " ")[0] == "W"), default=0)
    east_top = max((m.getBBox().yMax() for m in macros if (macro_key(m) or " ")[0] == "P"), default=0)
    die = geometry.die
    wrong = []
    count = 0
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        side = next((s for pattern, s in PIN_SIDES if pattern.match(name)), None)
        pins = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not pins:
            wrong.append(f"{name} unplaced")
            continue
        count += 1
        box = pins[0]
        at = {"W": box.xMin() == die[0], "E": box.xMax() == die[2],
              "S": box.yMin() == die[1], "N": box.yMax() == die[3]}
        if side is None or not at[side]:
            wrong.append(f"{name} not on side {side}")
        elif side == "W" and box.yMin() < weight_top:
            wrong.append(f"{name} beside the weight store")
        elif side == "E" and box.yMin() < east_top:
            wrong.append(f"{name} beside the pixel store")
        elif side == "S":
            centre = (die[0] + die[2]) / 2
            if abs((box.xMin() + box.xMax()) / 2 - centre) > 0.25 * (die[2] - die[0]):
                wrong.append(f"{name} far from the south edge's centre")
        layer = box.getTechLayer().getName()
        if layer not in ("M4", "M5"):
            wrong.append(f"{name} on {layer}")
    item(not wrong, "pin sides", f"{count} pins; " + "; ".join(wrong[:5]))


def check_layers(geometry, block, tech):
    item(tech.findLayer("M8") is None and tech.findLayer("M9") is None, "technology has no M8 or M9")
    top = tech.findLayer(TOP_LAYER)
    signal_top = tech.findLayer(SIGNAL_TOP_LAYER)
    item(block.getMaxRoutingLayer() == signal_top.getRoutingLevel(), "max signal routing layer",
         f"level {block.getMaxRoutingLayer()}, {SIGNAL_TOP_LAYER} is {signal_top.getRoutingLevel()}")
    above = 0
    signal_above = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layers = [box.getTechLayer()] if not box.isVia() else \
                    [layer for layer in (box.getTechVia() or box.getBlockVia()).getBoxes()
                     for layer in [layer.getTechLayer()]]
                for layer in layers:
                    if layer is not None and layer.getType() == "ROUTING" and layer.getRoutingLevel() > top.getRoutingLevel():
                        above += 1
        wire = net.getWire()
        if wire is not None:
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while True:
                opcode = decoder.next()
                if opcode == odb.dbWireDecoder.END_DECODE:
                    break
                if opcode == odb.dbWireDecoder.TECH_VIA:
                    layer = decoder.getTechVia().getTopLayer()
                elif opcode == odb.dbWireDecoder.VIA:
                    layer = decoder.getVia().getTopLayer()
                else:
                    layer = decoder.getLayer()
                if layer is not None and layer.getType() == "ROUTING" and layer.getRoutingLevel() > signal_top.getRoutingLevel():
                    signal_above += 1
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > top.getRoutingLevel():
                    above += 1
    item(above == 0, "no shape above M7", f"{above} shapes")
    item(signal_above == 0, f"no signal wire above {SIGNAL_TOP_LAYER}", f"{signal_above} wire segments or vias")


def check_grid(geometry, block, tech):
    for layer_name in ("M6", "M7"):
        layer = tech.findLayer(layer_name)
        grids = [g for g in block.getTrackGrids() if g.getTechLayer().getName() == layer_name]
        horizontal = layer.getDirection() == "HORIZONTAL"
        tracks = sorted(grids[0].getGridY() if horizontal else grids[0].getGridX()) if grids else []
        straps = []
        for name in ("VDD", "VSS"):
            net = block.findNet(name)
            for swire in (net.getSWires() if net else []):
                for box in swire.getWires():
                    if box.isVia() or box.getTechLayer() is None or box.getTechLayer().getName() != layer_name:
                        continue
                    span = (box.yMin(), box.yMax()) if horizontal else (box.xMin(), box.xMax())
                    straps.append(span)
        reach = layer.getWidth() // 2 + layer.getSpacing()
        blocked = sum(1 for t in tracks if any(lo - reach < t < hi + reach for lo, hi in straps))
        share = blocked / len(tracks) if tracks else 1.0
        item(bool(tracks) and share <= MAX_GRID_TRACK_SHARE, f"grid share of {layer_name} tracks",
             f"{100 * share:.1f}% ({blocked} of {len(tracks)})")


def check_sources(geometry, block, config):
    if not config or tomllib is None:
        item(False, "supply feeds", "no configuration read")
        return
    with open(config, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    x0, y0 = geometry.um(geometry.core[0]), geometry.um(geometry.core[1])
    width, height = geometry.um(geometry.core[2]) - x0, geometry.um(geometry.core[3]) - y0
    for name, (first_x, first_y) in FEED_ORIGINS.items():
        points = sources.get(name, [])
        columns = int((width - first_x) // FEED_PITCH) + 1
        rows = int((height - first_y) // FEED_PITCH) + 1
        lattice = {(round(x0 + first_x + FEED_PITCH * i, 2), round(y0 + first_y + FEED_PITCH * j, 2))
                   for i in range(columns) for j in range(rows)
                   if first_x + FEED_PITCH * i < width and first_y + FEED_PITCH * j < height}
        given = {(round(x, 2), round(y, 2)) for _, x, y in points}
        item(given == lattice, f"supply lattice {name}",
             f"{len(given)} points given, {len(lattice)} on the 50 um lattice of this core")
        net = block.findNet(name)
        boxes = [box for swire in (net.getSWires() if net else []) for box in swire.getWires()
                 if not box.isVia() and box.getTechLayer() is not None]
        missing = []
        for layer, x, y in points:
            px, py = int(round(x * geometry.dbu)), int(round(y * geometry.dbu))
            if not any(b.getTechLayer().getName() == layer and b.xMin() <= px <= b.xMax() and b.yMin() <= py <= b.yMax()
                       for b in boxes):
                missing.append(f"({x}, {y})")
        item(bool(points) and not missing, f"supply feeds {name}",
             f"{len(points)} points on {name} straps; off the straps: {' '.join(missing[:4])}")


def check_supplies(block):
    loose = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            kind = iterm.getSigType()
            if kind not in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            if net is None or net.getName() != ("VDD" if kind == "POWER" else "VSS"):
                loose.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    item(not loose, "supply pins connected", f"{len(loose)} loose" + (f", first {loose[0]}" if loose else ""))


def check_cells(block):
    counts = {"SL": 0, "L": 0, "R": 0}
    cells = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER") \
                or master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        cells += 1
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", master.getName())
        if match:
            counts[match.group(1)] += 1
    share = counts["SL"] / cells if cells else 0.0
    item(share <= MAX_SLVT_SHARE, "SLVT share",
         f"{100 * share:.1f}% of {cells} cells (LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']})")


# Run 19 and run 20 left three V1.S.2 markers each (V1 corner-to-corner
# spacing with M2 end caps) in the sign-off deck, every one where ICGx8DC
# clock gates stood in adjacent rows with overlapping x spans; the detailed
# router has no such rule. The deck reads a sample of the die's windows, so
# this item looks for the pattern over the whole die.
STACKED_MASTERS = ("ICGx8DC_",)


def check_stacked(block):
    rows = {}
    for inst in block.getInsts():
        if not inst.getMaster().getName().startswith(STACKED_MASTERS):
            continue
        box = inst.getBBox()
        rows.setdefault(box.yMin(), []).append((box.xMin(), box.xMax(), inst))
    pairs = []
    for y, cells in rows.items():
        height = cells[0][2].getMaster().getHeight()
        for x0, x1, inst in cells:
            for u0, u1, other in rows.get(y + height, []):
                if x0 < u1 and u0 < x1:
                    pairs.append((inst, other))
    count = sum(len(cells) for cells in rows.values())
    first = ""
    if pairs:
        inst = pairs[0][0]
        box = inst.getBBox()
        first = f"; first at ({box.xMin() / 1000:.2f}, {box.yMin() / 1000:.2f}) um, {inst.getName()}"
    item(not pairs, "stacked wide clock gates",
         f"{len(pairs)} pairs of {'/'.join(m.rstrip('_') for m in STACKED_MASTERS)} in adjacent rows "
         f"with overlapping x spans, {count} such cells{first}")


def synchronizer_paths(netlist):
    """Instance paths of the synchronizers, from the netlist's module names."""
    paths = []
    with open(netlist) as handle:
        for line in handle:
            match = re.match(r"^module \\?synchronizer\$[^.]+\.(\S+)", line)
            if match:
                paths.append(match.group(1).replace(".", "/") + "/")
    return paths


def source_of(net, hops=16):
    """The instance driving a net, looking back through buffers."""
    for _ in range(hops):
        drivers = [it for it in net.getITerms() if it.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        if not inst.getMaster().getName().startswith("BUF"):
            return inst
        net = inst.findITerm("A").getNet()
        if net is None:
            return None
    return None


def check_scan(block, netlist):
    synchronizers = synchronizer_paths(netlist) if netlist else []
    item(bool(synchronizers), "synchronizers found", f"{len(synchronizers)} in {netlist}")
    flops = [inst for inst in block.getInsts() if re.match(r"^(DFF|SDF)", inst.getMaster().getName())]
    scan = [inst for inst in flops if inst.getMaster().getName().startswith("SDF")]
    plain = [inst for inst in flops if not inst.getMaster().getName().startswith("SDF")]
    item(len(scan) > 0, "scan flops", f"{len(scan)} scan flops, {len(plain)} others")
    outside = [inst.getName() for inst in plain
               if not any(inst.getName().replace("\\", "").startswith(path) for path in synchronizers)]
    item(not outside, "plain flops only in synchronizers",
         f"{len(outside)} outside" + (f", first {outside[0]}" if outside else ""))
    inside = [inst.getName() for inst in scan
              if any(inst.getName().replace("\\", "").startswith(path) for path in synchronizers)]
    item(not inside, "synchronizer stages not scanned", f"{len(inside)} scanned")

    # A chain runs from scan_in[i] through SI pins to scan_out[i]. Repair
    # may have put buffers on the port's net.
    def reaches_scan_input(net, depth=0):
        for iterm in net.getITerms():
            name = iterm.getMTerm().getName()
            if name == "SI":
                return True
            if depth < 32 and name == "A" and iterm.getInst().getMaster().getName().startswith("BUF"):
                output = iterm.getInst().findITerm("Y").getNet()
                if output is not None and reaches_scan_input(output, depth + 1):
                    return True
        return False

    stitched = 0
    for index in range(SCAN_CHAINS):
        port = block.findBTerm(f"scan_in[{index}]")
        net = port.getNet() if port else None
        if net and reaches_scan_input(net):
            stitched += 1
    self_looped = sum(1 for inst in scan if inst.findITerm("SI").getNet() is not None
                      and source_of(inst.findITerm("SI").getNet()) == inst)
    if stitched == 0:
        item(self_looped == len(scan), "scan chains", f"not stitched yet; {self_looped} of {len(scan)} SI pins on their own QN")
    else:
        item(stitched == SCAN_CHAINS and self_looped == 0, "scan chains",
             f"{stitched} of {SCAN_CHAINS} chains reach a scan input; {self_looped} SI pins left on their own QN")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database")
    parser.add_argument("--config", default="signoff/yatton_idct.toml")
    parser.add_argument("--netlist", default="build/flow/synth/yatton_idct.v")
    parser.add_argument("--global-placement", action="store_true",
                        help="the database is not legalized yet: cells in the halos are not judged")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    tech = db.getTech()
    geometry = Geometry(block)

    check_outline(geometry)
    check_utilization(geometry, block)
    macros = check_macros(geometry, block, tech)
    check_halos(geometry, block, macros, not args.global_placement)
    check_pins(geometry, block, macros)
    check_layers(geometry, block, tech)
    check_grid(geometry, block, tech)
    check_sources(geometry, block, args.config)
    check_supplies(block)
    check_cells(block)
    check_stacked(block)
    check_scan(block, args.netlist)

    failed = results.count(False)
    print(f"check_floorplan: {len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
