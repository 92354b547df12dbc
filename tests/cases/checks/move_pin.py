# Floorplan with one pin moved along its edge

import sys

import odb

source, target, name, step_um = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
bterm = block.findBTerm(name)
if bterm is None or not bterm.getBPins():
    sys.exit(f"pin case: {name} has no pin in {source}")

# Shift every shape of the pin by the step
step = int(round(step_um * block.getDbUnitsPerMicron()))
for bpin in bterm.getBPins():
    boxes = [(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in bpin.getBoxes()]
    status = bpin.getPlacementStatus()
    odb.dbBPin.destroy(bpin)
    moved = odb.dbBPin.create(bterm)
    for layer, x0, y0, x1, y1 in boxes:
        odb.dbBox.create(moved, layer, x0 + step, y0, x1 + step, y1)
    moved.setPlacementStatus(status)
odb.write_db(db, target)
print(f"pin case: moved {name} by {step_um} um along x, wrote {target}")
