import os
import re
import sys

import klayout.db as db

gds_path, lef_path, lyp_path = sys.argv[1:4]
band = 6.0

for path in (gds_path, lef_path, lyp_path):
    if not os.path.isfile(path):
        sys.exit(f"FAIL inputs: {path} is missing")

size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", open(lef_path).read(), re.M)
if not size:
    sys.exit(f"FAIL inputs: no SIZE in {lef_path}")
width, height = float(size.group(1)), float(size.group(2))

# layer names of the drawing and pin purposes
names = {}
for layer, datatype, name in re.findall(r"<name>(\d+)\s*/\s*(\d+)\s+(\S+) (?:drawing|pin)</name>", open(lyp_path).read(), re.I):
    names[(int(layer), int(datatype))] = name

layout = db.Layout()
layout.read(gds_path)
top = layout.top_cell()
dbu = layout.dbu
indexes = {(layout.get_info(index).layer, layout.get_info(index).datatype): index for index in layout.layer_indexes()}

edges = {
    "south": db.DBox(0, 0, width, band),
    "north": db.DBox(0, height - band, width, height),
    "west": db.DBox(0, 0, band, height),
    "east": db.DBox(width - band, 0, width, height),
}
outline = db.Region(db.DBox(0, 0, width, height).to_itype(dbu)) - db.Region(db.DBox(0.001, 0.001, width - 0.001, height - 0.001).to_itype(dbu))


def distance(edge, box):
    return {"south": box.bottom, "north": height - box.top, "west": box.left, "east": width - box.right}[edge]


# Shapes joined to a pin shape at the outline are the block's pins and their own wires, which the
# abstract shows. Every other shape is one that the obstruction hides.
print(f"nearest shape not joined to a pin, um from the outline, within {band:g} um (pins on that edge in brackets)")
print(f"{'layer':8} " + " ".join(f"{edge:>14}" for edge in edges))
measured = 0
for (layer, datatype), index in sorted(indexes.items()):
    if datatype != 0 or (layer, 0) not in names:
        continue
    pin_index = indexes.get((layer, 251))
    cells = []
    for edge, box in edges.items():
        shapes = db.Region(db.RecursiveShapeIterator(layout, top, index, box.to_itype(dbu))).merged()
        pins = db.Region()
        if pin_index is not None:
            pins = db.Region(db.RecursiveShapeIterator(layout, top, pin_index, box.to_itype(dbu))).interacting(outline)
        hidden = shapes.not_interacting(pins)
        nearest = min((distance(edge, polygon.bbox().to_dtype(dbu)) for polygon in hidden.each()), default=None)
        text = "-" if nearest is None else f"{max(nearest, 0.0):.3f}"
        cells.append(f"{text + ' (' + str(pins.count()) + ')':>14}")
        measured += 1
    print(f"{names[(layer, 0)]:8} " + " ".join(cells))

if not measured:
    sys.exit(f"FAIL {gds_path}: no drawn layer of {lyp_path} found")
