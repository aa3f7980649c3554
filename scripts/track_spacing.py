# Spacing of signal wires on a layer laid at a wider pitch
import math
import os
import sys

import odb

CELL_UM = 2.0


def say(text):
    print(f"track_spacing: {text}", flush=True)


def fail(reason):
    say(f"FAIL, {reason}")
    sys.exit(1)


# Read the settings: the level, its layer and the least gap between two nets
level = os.environ.get("LEVEL", "")
level_dir = os.environ.get("LEVEL_DIR", f"build/{level}")
odb_path = os.environ.get("TRACK_ODB") or f"{level_dir}/6_final.odb"
setting = os.environ.get("TRACK_SPACING", "").split()
if not level or len(setting) != 2:
    fail("set LEVEL and TRACK_SPACING (a layer and a gap in um, for example 'M6 0.096')")
layer_name = setting[0]
try:
    least_um = float(setting[1])
except ValueError:
    fail(f"TRACK_SPACING gap '{setting[1]}' is not a number")
if not os.path.isfile(odb_path):
    fail(f"missing {odb_path}")

# Open the database
say(f"reading {odb_path}")
db = odb.dbDatabase.create()
odb.read_db(db, odb_path)
block = db.getChip().getBlock() if db.getChip() else None
if block is None:
    fail(f"{odb_path} holds no block")
layer = db.getTech().findLayer(layer_name)
if layer is None:
    fail(f"no layer {layer_name}")
unit = block.getDbUnitsPerMicron()
horizontal = layer.getDirection() == "HORIZONTAL"
least = round(least_um * unit)
cell = int(CELL_UM * unit)
grid = block.findTrackGrid(layer)
pitch = grid.getGridPatternY(0)[2] if grid and grid.getNumGridPatternsY() else 0
say(f"{layer_name} tracks every {pitch / unit:.3f} um, least gap {least_um:.3f} um between wires side by side")


# Collect the wire segments and via metal of each signal and clock net on the layer
def via_boxes(via, x, y):
    return [(box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)
            for box in via.getBoxes() if box.getTechLayer() and box.getTechLayer().getName() == layer_name]


shapes = []
length = 0
nets = 0
for net in block.getNets():
    if net.getSigType() not in ("SIGNAL", "CLOCK") or net.getWire() is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    step = odb.dbWirePathShape()
    found = False
    while paths.getNextPath(path):
        while paths.getNextShape(step):
            shape = step.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                boxes = via_boxes(via, x, y)
            elif shape.getTechLayer().getName() == layer_name:
                boxes = [(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())]
                length += max(shape.xMax() - shape.xMin(), shape.yMax() - shape.yMin())
            else:
                boxes = []
            for box in boxes:
                shapes.append((net.getId(), net.getName(), box))
                found = True
    nets += found
if not shapes:
    fail(f"no signal or clock wire on {layer_name}")
say(f"{len(shapes)} shapes of {nets} nets, {length / unit:.0f} um of wire")

# Index the shapes and measure each pair of different nets within reach
index = {}
for number, (_, _, box) in enumerate(shapes):
    for ix in range(box[0] // cell, box[2] // cell + 1):
        for iy in range(box[1] // cell, box[3] // cell + 1):
            index.setdefault((ix, iy), []).append(number)
close = {}
smallest = None
for number, (net_id, net_name, box) in enumerate(shapes):
    seen = set()
    for ix in range((box[0] - least) // cell, (box[2] + least) // cell + 1):
        for iy in range((box[1] - least) // cell, (box[3] + least) // cell + 1):
            for other in index.get((ix, iy), ()):
                other_id, other_name, other_box = shapes[other]
                if other in seen or other_id <= net_id:
                    continue
                seen.add(other)
                # Measure only wires that run side by side, since two nets
                # that end on one track couple across their ends alone
                run = min(box[2], other_box[2]) - max(box[0], other_box[0])
                if horizontal and run <= 0 or not horizontal and \
                        min(box[3], other_box[3]) - max(box[1], other_box[1]) <= 0:
                    continue
                dx = max(box[0] - other_box[2], other_box[0] - box[2], 0)
                dy = max(box[1] - other_box[3], other_box[1] - box[3], 0)
                gap = math.hypot(dx, dy)
                if smallest is None or gap < smallest[0]:
                    smallest = (gap, net_name, other_name, box)
                if gap < least:
                    close.setdefault((net_name, other_name), (gap, box))

# Report the pairs of nets closer than the least gap
for (first, second), (gap, box) in sorted(close.items(), key=lambda item: item[1][0])[:20]:
    say(f"  {first} and {second} {gap / unit:.3f} um apart at ({box[0] / unit:.3f}, {box[1] / unit:.3f})")
if smallest:
    gap, first, second, box = smallest
    say(f"smallest gap {gap / unit:.3f} um, {first} and {second} at ({box[0] / unit:.3f}, {box[1] / unit:.3f})")
if close:
    fail(f"{len(close)} pairs of nets on {layer_name} closer than {least_um:.3f} um")
say(f"PASS, no two nets on {layer_name} closer than {least_um:.3f} um")
