# -----------------------------------------------------------------------------
# make_faults.py : damaged copies of a placed database for the check tests
# -----------------------------------------------------------------------------
"""openroad -python flow/checks/make_faults.py DATABASE OUT_DIR

Writes one database for each fault that the floorplan and CI checks must
catch: macro_overlap, macro_orientation, macro_off_grid, pin_side,
halo_intrusion, loose_supply."""

import os
import sys

import odb


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def macro(block, fragment):
    for inst in block.getInsts():
        if inst.getMaster().isBlock() and fragment in inst.getName().replace("\\", ""):
            return inst
    raise SystemExit(f"make_faults: no macro matching {fragment}")


def macro_overlap(block):
    first, second = macro(block, "g_weight[0]"), macro(block, "g_weight[1]")
    box = second.getBBox()
    first.setPlacementStatus("PLACED")
    first.setLocation(box.xMin() - 1000, box.yMin())
    first.setPlacementStatus("FIRM")


def macro_orientation(block):
    inst = macro(block, "g_bank[0].u_sram/u_macro")
    box = inst.getBBox()
    inst.setPlacementStatus("PLACED")
    inst.setOrient("R90")
    inst.setLocation(box.xMin(), box.yMin())
    inst.setPlacementStatus("FIRM")


def macro_off_grid(block):
    inst = macro(block, "g_luma[3]")
    box = inst.getBBox()
    inst.setPlacementStatus("PLACED")
    # a location between manufacturing grid points cannot be stored in DBU,
    # so the fault is a shift off the core edge and off the M4 tracks instead
    inst.setLocation(box.xMin() - 7, box.yMin() - 5)
    inst.setPlacementStatus("FIRM")


def pin_side(block):
    bterm = block.findBTerm("coef_data[5]")
    die = block.getDieArea()
    for bpin in bterm.getBPins():
        box = bpin.getBoxes()[0]
        layer = box.getTechLayer()
        odb.dbBPin.destroy(bpin)
        pin = odb.dbBPin.create(bterm)
        x = (die.xMin() + die.xMax()) // 2
        odb.dbBox.create(pin, layer, x, die.yMin(), x + 24, die.yMin() + 200)
        pin.setPlacementStatus("PLACED")


def halo_intrusion(block):
    target = macro(block, "g_weight[6]").getBBox()
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock() and master.getName().startswith("BUF") and inst.isPlaced():
            inst.setLocation(target.xMax() + 270, target.yMax() - 5400)
            return
    raise SystemExit("make_faults: no buffer to move")


def loose_supply(block):
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith("BUF"):
            inst.findITerm("VDD").disconnect()
            return
    raise SystemExit("make_faults: no buffer to disconnect")


FAULTS = (macro_overlap, macro_orientation, macro_off_grid, pin_side, halo_intrusion, loose_supply)


def main():
    source, out = sys.argv[1], sys.argv[2]
    os.makedirs(out, exist_ok=True)
    for fault in FAULTS:
        db, block = load(source)
        fault(block)
        path = os.path.join(out, f"{fault.__name__}.odb")
        odb.write_db(db, path)
        print(f"make_faults: {path}")


if __name__ == "__main__":
    main()
