# -----------------------------------------------------------------------------
# floorplan_boxes.py : macro, cell and strap boxes for the floorplan picture
# -----------------------------------------------------------------------------
"""openroad -python flow/floorplan_boxes.py DATABASE OUTPUT.tsv"""

import collections
import re
import sys

import odb

UNITS = (
    "u_coef_input",
    "u_dequantizer",
    "u_chroma_from_luma",
    "u_block_scheduler",
    "u_butterfly_unit",
    "u_transpose_store",
    "u_pixel_store",
    "u_xyb_converter",
    "u_apb_registers",
)
MACRO_LETTERS = {
    "u_dequantizer": "W",
    "u_chroma_from_luma": "L",
    "u_transpose_store": "T",
    "u_pixel_store": "P",
}
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "CORE_ANTENNACELL"}
PHYSICAL_PREFIXES = ("FILLER", "DECAP", "TAPCELL")
STRAP_LAYER = "M7"


def macro_name(name):
    match = re.match(r"^(u_[a-z_]+)/g_[a-z]+\[(\d+)\]\.u_sram/u_macro$", name)
    if not match or match.group(1) not in MACRO_LETTERS:
        return None
    return MACRO_LETTERS[match.group(1)] + match.group(2)


def pin_side(inst):
    box = inst.getBBox()
    west = east = 0
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = iterm.getBBox()
        if pin.xMin() - box.xMin() < box.xMax() - pin.xMax():
            west += 1
        else:
            east += 1
    return "W" if west > east else "E"


def main():
    database, output = sys.argv[1], sys.argv[2]
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    def row(kind, name, box):
        corners = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        return "\t".join([kind, name] + [f"{value / dbu:.3f}" for value in corners])

    lines = [row("die", "-", block.getDieArea()), row("core", "-", block.getCoreArea())]
    counts = collections.Counter()

    # macros and standard cells
    for inst in block.getInsts():
        if not inst.isPlaced():
            counts["unplaced"] += 1
            continue
        master = inst.getMaster()
        name = inst.getName().replace("\\", "")
        if master.isBlock():
            label = macro_name(name)
            if label is None:
                sys.exit(f"floorplan_boxes: macro {name} has no name in the plan")
            lines.append(row("macro", f"{label}:{pin_side(inst)}", inst.getBBox()))
            counts["macro"] += 1
            continue
        if master.getType() in PHYSICAL_TYPES or master.getName().startswith(PHYSICAL_PREFIXES):
            counts["physical"] += 1
            continue
        unit = name.split("/", 1)[0]
        if unit not in UNITS:
            unit = "other"
        lines.append(row("cell", unit, inst.getBBox()))
        counts[unit] += 1

    # grid straps
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia() or wire.getTechLayer().getName() != STRAP_LAYER:
                    continue
                lines.append(row("strap", net.getName(), wire))
                counts["strap"] += 1

    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    summary = ", ".join(f"{key} {value}" for key, value in sorted(counts.items()))
    print(f"floorplan_boxes: {output}: {summary}")


if __name__ == "__main__":
    main()
