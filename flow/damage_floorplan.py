# Damaged tile database for the floorplan check
#
# Run with: openroad -python -exit flow/damage_floorplan.py -- INPUT OUTPUT

import sys

import odb

arguments = sys.argv[sys.argv.index("--") + 1:]
source, target = arguments

db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
m6 = db.getTech().findLayer("M6")

# Move lane_last to the east edge
die = block.getDieArea()
for pin in block.findBTerm("lane_last").getBPins():
    box = pin.getBoxes()[0]
    layer = box.getTechLayer()
    odb.dbBox_destroy(box)
    odb.dbBox_create(pin, layer, die.xMax() - 100, die.yMin() + 1000, die.xMax(), die.yMin() + 1100)
print("moved lane_last to the east edge")

# Drop every second M6 band
bands = [obstruction for obstruction in block.getObstructions() if obstruction.getBBox().getTechLayer() == m6]
for obstruction in bands[::2]:
    odb.dbObstruction_destroy(obstruction)
print(f"removed {len(bands[::2])} of {len(bands)} M6 bands")

# Cut scan chain 0 after its first flop
for inst in block.getInsts():
    pin = inst.findITerm("SI")
    if pin is not None and pin.getNet() is not None:
        pin.disconnect()
        print(f"disconnected the scan input of {inst.getName()}")
        break

odb.write_db(db, target)
print(f"wrote {target}")
