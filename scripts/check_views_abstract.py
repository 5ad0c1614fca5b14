# ============================================================================
# check_views_abstract.py : abstract LEF pins against the GDS
# ============================================================================
import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--pin-datatype", type=int)
parser.add_argument("--label-datatype", type=int)
arguments = parser.parse_args()

failures = []


def fail(message):
    failures.append(message)


# ----------------------------------------------------------------------------
# layer map
# ----------------------------------------------------------------------------
# Pin shapes and their labels go where the kit's stream map puts them
# (LEFPIN and NAME rows), unless a datatype is given.
pin_layers = {}
label_layers = {}
with open(arguments.map) as channel:
    for line in channel:
        fields = line.split()
        if len(fields) < 4 or fields[0].startswith("#"):
            continue
        if fields[0] == "NAME" and fields[1].endswith("/PIN"):
            label_layers[fields[1][:-4]] = (int(fields[2]), int(fields[3]))
        elif "LEFPIN" in fields[1].split(",") and "NET" not in fields[1].split(","):
            pin_layers[fields[0]] = (int(fields[2]), int(fields[3]))
if not pin_layers or not label_layers:
    sys.exit(f"FAIL abstract: no pin or label layers read from {arguments.map}")

# ----------------------------------------------------------------------------
# abstract
# ----------------------------------------------------------------------------
lef_pins = {}
lef_size = None
with open(arguments.lef) as channel:
    pin = None
    layer = None
    for line in channel:
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE" and lef_size is None:
            lef_size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            lef_pins[pin] = []
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            numbers = [float(value) for value in words[-4:]]
            lef_pins[pin].append((layer, db.DBox(*numbers)))
if lef_size is None or not lef_pins:
    sys.exit(f"FAIL abstract: no SIZE or no PIN read from {arguments.lef}")

# ----------------------------------------------------------------------------
# layout
# ----------------------------------------------------------------------------
layout = db.Layout()
layout.read(arguments.gds)
top = layout.top_cell()
dbu = layout.dbu

# Every pin shape of the top cell with the names of the labels inside it.
gds_pins = {}
for layer_name, (layer, datatype) in pin_layers.items():
    if arguments.pin_datatype is not None:
        datatype = arguments.pin_datatype
    label_layer, label_datatype = label_layers.get(layer_name, (layer, datatype))
    if arguments.label_datatype is not None:
        label_datatype = arguments.label_datatype
    shapes_index = layout.find_layer(layer, datatype)
    labels_index = layout.find_layer(label_layer, label_datatype)
    if shapes_index is None or labels_index is None:
        continue
    labels = []
    for shape in top.shapes(labels_index).each(db.Shapes.STexts):
        labels.append((shape.text_string, shape.text_dpos))
    for shape in top.shapes(shapes_index).each(db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths):
        box = shape.dbbox()
        names = {name for name, position in labels if box.contains(position)}
        for name in names:
            gds_pins.setdefault(name, []).append((layer_name, box))

# ----------------------------------------------------------------------------
# comparison
# ----------------------------------------------------------------------------
die = top.dbbox()
die_size = (die.width(), die.height())
if abs(die.left) > dbu or abs(die.bottom) > dbu or any(abs(a - b) > dbu for a, b in zip(die_size, lef_size)):
    fail(f"die {die} in the GDS, SIZE {lef_size[0]} BY {lef_size[1]} in the abstract")

for name in sorted(set(gds_pins) - set(lef_pins)):
    fail(f"{name}: labelled pin in the GDS, not in the abstract")

rows = []
largest = 0.0
largest_name = ""
shapes_compared = 0
for name in sorted(lef_pins):
    if name not in gds_pins:
        fail(f"{name}: in the abstract, no labelled pin shape in the GDS")
        rows.append((name, "-", "-", "-", "-", "FAIL no GDS pin"))
        continue
    for layer_name, box in lef_pins[name]:
        candidates = [gds_box for gds_layer, gds_box in gds_pins[name] if gds_layer == layer_name]
        inside = [gds_box for gds_box in candidates if gds_box.contains(box.p1) and gds_box.contains(box.p2)]
        shapes_compared += 1
        if inside:
            gds_box = inside[0]
            offset = max(abs(box.left - gds_box.left), abs(box.bottom - gds_box.bottom),
                         abs(box.right - gds_box.right), abs(box.top - gds_box.top))
            verdict = "equal" if offset < dbu / 2 else "inside"
        else:
            offset = float("inf")
            gds_box = candidates[0] if candidates else None
            if gds_box is not None:
                offset = max(abs(box.left - gds_box.left), abs(box.bottom - gds_box.bottom),
                             abs(box.right - gds_box.right), abs(box.top - gds_box.top))
            verdict = "FAIL outside"
            fail(f"{name}: {layer_name} {box} of the abstract is not inside a GDS pin shape of that name"
                 f" (nearest {gds_box})")
        if offset > largest:
            largest = offset
            largest_name = name
        rows.append((name, layer_name, str(box), str(gds_box), f"{offset:.3f}", verdict))

with open(arguments.report, "w") as channel:
    channel.write(f"Abstract {arguments.lef} against {arguments.gds}\n")
    channel.write(f"{'pin':18} {'layer':10} {'abstract':28} {'gds':28} {'offset':>8}  verdict\n")
    for row in rows:
        channel.write(f"{row[0]:18} {row[1]:10} {row[2]:28} {row[3]:28} {row[4]:>8}  {row[5]}\n")
    summary = (f"abstract: {len(lef_pins)} pins and {shapes_compared} shapes in the abstract, "
               f"{len(gds_pins)} labelled pins in the GDS, die {die_size[0]:g} x {die_size[1]:g} um, "
               f"largest offset {largest:.3f} um ({largest_name or '-'}), {len(failures)} failures")
    channel.write(summary + "\n")

for message in failures:
    print(f"FAIL abstract: {message}")
print(summary)
sys.exit(1 if failures else 0)
