# Pin move in a copy of a database
#
#   openroad -python -exit -no_splash eco/move_pin.py IN.odb OUT.odb PIN DX_UM DY_UM

import sys

import odb

source, target, name, dx, dy = sys.argv[1:6]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
scale = block.getDbUnitsPerMicron()
bterm = block.findBTerm(name)
if bterm is None:
    print(f"move_pin: no pin {name}")
    sys.exit(1)

# Shift every shape of the pin
shift_x = round(float(dx) * scale)
shift_y = round(float(dy) * scale)
for bpin in list(bterm.getBPins()):
    shapes = [(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in bpin.getBoxes()]
    status = bpin.getPlacementStatus()
    odb.dbBPin.destroy(bpin)
    moved = odb.dbBPin.create(bterm)
    for layer, x0, y0, x1, y1 in shapes:
        odb.dbBox.create(moved, layer, x0 + shift_x, y0 + shift_y, x1 + shift_x, y1 + shift_y)
    moved.setPlacementStatus(status)
print(f"move_pin: {name} moved by ({dx}, {dy}) um in {target}")
odb.write_db(database, target)
