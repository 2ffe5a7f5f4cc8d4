import argparse
import re
import sys

import klayout.db as db

from lef_pins import LefError, read_macro

parser = argparse.ArgumentParser(description="LEF pins against the labels of the GDS top cell")
parser.add_argument("level")
parser.add_argument("lef")
parser.add_argument("gds")
parser.add_argument("layer_map", help="the kit's KLayout technology file")
arguments = parser.parse_args()

failures = []


def report(ok, text):
    print(("pass  " if ok else "FAIL  ") + text)
    if not ok:
        failures.append(text)


# label layers
# the technology's map names each metal's label purpose NAME.LABEL
with open(arguments.layer_map) as stream:
    entries = re.findall(r"'([\w.]+) : (\d+)/(\d+)'", stream.read())
label_layers = {name[:-len(".LABEL")]: (int(layer), int(datatype))
                for name, layer, datatype in entries if name.endswith(".LABEL")}
report(len(label_layers) > 0, f"{len(label_layers)} label layers in the layer map")
by_number = {number: name for name, number in label_layers.items()}

try:
    macro = read_macro(arguments.lef, arguments.level)
except (LefError, OSError) as error:
    report(False, f"LEF: {error}")
    sys.exit(1)
pins = macro["pins"]
report(len(pins) > 0, f"{len(pins)} pins in the LEF")

layout = db.Layout()
layout.read(arguments.gds)
top = layout.cell(arguments.level)
report(top is not None, f"top cell {arguments.level} in the GDS")
if top is None:
    sys.exit(1)

# labels of the top cell only, in um, by name
labels = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    layer = by_number.get((info.layer, info.datatype))
    for shape in top.shapes(index).each(db.Shapes.STexts):
        text = shape.text
        labels.setdefault(text.string, []).append((layer, (info.layer, info.datatype),
                                                   text.x * layout.dbu, text.y * layout.dbu))
report(len(labels) > 0, f"{sum(map(len, labels.values()))} labels in the top cell")

# every pin has a label of its name on its layer, inside one of its shapes
unlabelled = []
for name, pin in sorted(pins.items()):
    found = False
    for layer, _, x, y in labels.get(name, []):
        for shape_layer, left, bottom, right, top_edge in pin["shapes"]:
            if layer == shape_layer and left <= x <= right and bottom <= y <= top_edge:
                found = True
    if not found:
        where = [f"{layer or number} {x:.3f} {y:.3f}" for layer, number, x, y in labels.get(name, [])]
        unlabelled.append(f"{name} ({', '.join(where) if where else 'no label'})")
report(not unlabelled, f"{len(unlabelled)} pins without a label on their layer inside their shape"
       + (": " + "; ".join(unlabelled[:5]) if unlabelled else ""))

# every label names a pin
orphans = sorted(name for name in labels if name not in pins)
report(not orphans, f"{len(orphans)} labels without a pin" + (": " + ", ".join(orphans[:5]) if orphans else ""))

print(f"LABELS {'FAIL' if failures else 'PASS'} {arguments.level}")
sys.exit(1 if failures else 0)
