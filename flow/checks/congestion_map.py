# -----------------------------------------------------------------------------
# congestion_map.py : global route overflow by floorplan place
# -----------------------------------------------------------------------------
"""openroad -python flow/checks/congestion_map.py DATABASE REPORT

Sorts the overflowing gcells of a global router congestion report into the
places of the floorplan: channel mouths (the soft blockages), pin channels
between facing macros, over a macro, beside the core edge, or open logic.
Prints the overflow of each place, its worst gcells and the nets that cross
them most often. Exits 1 when any overflow is listed."""

import collections
import re
import sys

import odb

ENTRY = re.compile(r"comment: capacity:(\d+) usage:(\d+) overflow:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
EDGE_UM = 10.0
CHANNEL_UM = 32.0


def read_report(path):
    """(overflow, x, y, nets) for each congested gcell, in um."""
    with open(path) as handle:
        text = handle.read()
    entries = []
    for block in text.split("violation type:")[1:]:
        match = ENTRY.search(block)
        if not match:
            continue
        nets = re.findall(r"net:(\S+)", block)
        x0, y0, x1, y1 = map(float, match.groups()[3:])
        entries.append((int(match.group(3)), (x0 + x1) / 2, (y0 + y1) / 2, nets))
    return entries


def boxes(block):
    dbu = block.getDbUnitsPerMicron()

    def um(box):
        return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)

    mouths = [um(b.getBBox()) for b in block.getBlockages() if b.isSoft()]
    macros = [(inst.getName().replace("\\", ""), um(inst.getBBox()))
              for inst in block.getInsts() if inst.getMaster().isBlock()]
    return mouths, macros, um(block.getCoreArea())


def inside(box, x, y, grow=0.0):
    return box[0] - grow <= x <= box[2] + grow and box[1] - grow <= y <= box[3] + grow


def place_of(x, y, mouths, macros, core):
    for box in mouths:
        if inside(box, x, y):
            return "channel mouth"
    for name, box in macros:
        if inside(box, x, y):
            return "over a macro"
    # between two macros facing across a narrow gap at this height
    left = [box for _, box in macros if box[2] <= x and box[1] <= y <= box[3]]
    right = [box for _, box in macros if box[0] >= x and box[1] <= y <= box[3]]
    if left and right and min(b[0] for b in right) - max(b[2] for b in left) <= CHANNEL_UM:
        return "pin channel"
    if min(x - core[0], core[2] - x, y - core[1], core[3] - y) <= EDGE_UM:
        return "core edge"
    return "open logic"


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    mouths, macros, core = boxes(block)
    entries = read_report(sys.argv[2])

    totals = collections.Counter()
    cells = collections.defaultdict(list)
    nets = collections.defaultdict(collections.Counter)
    for overflow, x, y, names in entries:
        place = place_of(x, y, mouths, macros, core)
        totals[place] += overflow
        cells[place].append((overflow, x, y))
        for name in names:
            nets[place][name.split("/")[0] if "/" in name else "(top)"] += 1

    print(f"congestion_map: {len(entries)} gcells, overflow {sum(totals.values())}")
    for place, total in totals.most_common():
        worst = sorted(cells[place], reverse=True)[:3]
        spots = ", ".join(f"({x:.1f}, {y:.1f}) +{overflow}" for overflow, x, y in worst)
        units = ", ".join(f"{unit} {count}" for unit, count in nets[place].most_common(3))
        print(f"  {place:<14} overflow {total:7d} in {len(cells[place]):6d} gcells; worst {spots}; nets of {units}")
    sys.exit(1 if entries else 0)


if __name__ == "__main__":
    main()
