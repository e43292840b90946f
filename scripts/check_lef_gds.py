# LEF and GDS check

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Hold the block's LEF abstract to its GDS")
parser.add_argument("--lef", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--top", default="wels_rte")
args = parser.parse_args()

# GDS numbers of the routing layers: drawing 0, label 2, pin 251
metal_layers = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
blocked_layers = ["M%d" % number for number in range(1, 8)]
supply_layers = ["M8", "M9"]
die_layer = (235, 0)
tolerance = 0.001

# Edge of each interface by name prefix, with the rest on the north edge
pin_edges = {"fc_": "west", "tcp_": "east", "fs_": "south"}

misses = []


def miss(text):
    misses.append(text)
    print("MISS: " + text)


def give_up(text):
    print("LEF_GDS FAIL: " + text)
    sys.exit(1)


# Read the abstract
def read_lef(path):
    macro = {"size": None, "pins": {}, "obs": {}}
    found = False
    pin = None
    layer = None
    in_obs = False
    with open(path) as stream:
        for number, raw in enumerate(stream, 1):
            words = raw.replace(";", " ").split()
            if not words or words[0] == "#":
                continue
            if words[0] == "MACRO":
                found = words[1] == args.top
                continue
            if not found:
                continue
            if words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = {"use": "SIGNAL", "rects": []}
            elif words[0] == "USE" and pin:
                macro["pins"][pin]["use"] = words[1]
            elif words[0] == "OBS":
                in_obs = True
                pin = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if len(words) != 5:
                    give_up("%s:%d: unparsed RECT" % (path, number))
                box = tuple(float(value) for value in words[1:5])
                if in_obs:
                    macro["obs"].setdefault(layer, []).append(box)
                elif pin:
                    macro["pins"][pin]["rects"].append((layer, box))
                else:
                    give_up("%s:%d: RECT outside a pin or obstruction" % (path, number))
            elif words[0] == "END":
                if len(words) == 1:
                    in_obs = False
                elif pin and words[1] == pin:
                    pin = None
                elif words[1] == args.top:
                    found = False
            elif words[0] in ("POLYGON", "VIA"):
                give_up("%s:%d: %s is not read by this check" % (path, number, words[0]))
    if macro["size"] is None:
        give_up("no MACRO %s with a SIZE in %s" % (args.top, path))
    return macro


print("Reading", args.lef)
lef = read_lef(args.lef)
signal_pins = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
supply_pins = {name: pin for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
print("LEF: size %.3f x %.3f um, %d signal pins, supply pins %s" % (
    lef["size"][0], lef["size"][1], len(signal_pins), " ".join(sorted(supply_pins))))

# Read the stream
print("Reading", args.gds)
layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    give_up("no cell %s in %s" % (args.top, args.gds))
dbu = layout.dbu


def layer_index(number, datatype):
    return layout.find_layer(number, datatype)


def to_box(rect):
    return db.DBox(*rect).to_itype(dbu)


def same_box(first, second):
    return all(abs(a - b) <= tolerance for a, b in zip(first, second))


def box_tuple(box):
    box = box.to_dtype(dbu)
    return tuple(round(value, 4) for value in (box.left, box.bottom, box.right, box.top))


# Check the outline
die_index = layer_index(*die_layer)
if die_index is not None and not top.shapes(die_index).is_empty():
    die = db.Region(top.shapes(die_index)).bbox()
else:
    die = top.bbox()
die_um = box_tuple(die)
print("GDS: die %.3f %.3f %.3f %.3f um" % die_um)
if die_um[0] != 0 or die_um[1] != 0:
    miss("GDS die does not start at the origin: %.3f %.3f" % die_um[:2])
width = die_um[2] - die_um[0]
height = die_um[3] - die_um[1]
if abs(width - lef["size"][0]) > tolerance or abs(height - lef["size"][1]) > tolerance:
    miss("LEF size %.3f x %.3f um, GDS die %.3f x %.3f um" % (lef["size"] + (width, height)))
else:
    print("ok: size %.3f x %.3f um in both" % (width, height))

# Collect the GDS pin shapes and labels
gds_pins = {}
for name, number in metal_layers.items():
    pin_index = layer_index(number, 251)
    if pin_index is None:
        continue
    for shape in top.shapes(pin_index).each():
        net = shape.property(1)
        if net is None:
            miss("GDS pin shape on %s at %s has no net name" % (name, shape.box))
            continue
        gds_pins.setdefault(str(net), []).append((name, shape.box))
gds_labels = {}
for name, number in metal_layers.items():
    label_index = layer_index(number, 2)
    if label_index is None:
        continue
    for shape in top.shapes(label_index).each():
        if shape.is_text():
            gds_labels.setdefault(shape.text.string, []).append((name, shape.text_pos))
print("GDS: %d pin names with shapes, %d with labels" % (len(gds_pins), len(gds_labels)))

# Check that each signal pin lies on its interface's edge, below M8
print("Checking the pin edges")
placed = 0
for name, pin in sorted(signal_pins.items()):
    wanted = next((edge for prefix, edge in pin_edges.items() if name.startswith(prefix)), "north")
    faults = len(misses)
    if not pin["rects"]:
        miss("LEF pin %s has no shape" % name)
    for layer, rect in pin["rects"]:
        edges = [edge for edge, reached in (
            ("west", abs(rect[0] - die_um[0]) <= tolerance), ("east", abs(rect[2] - die_um[2]) <= tolerance),
            ("south", abs(rect[1] - die_um[1]) <= tolerance), ("north", abs(rect[3] - die_um[3]) <= tolerance))
            if reached]
        if layer not in blocked_layers:
            miss("pin %s is on %s, wanted M1 to M7" % (name, layer))
        if wanted not in edges:
            miss("pin %s on %s at %s is not on the %s edge" % (name, layer, rect, wanted))
    placed += len(misses) == faults
print("ok: %d signal pins on their edges" % placed)

# Compare the signal pins with the GDS
print("Checking the signal pins against the GDS")
checked = 0
for name in sorted(set(signal_pins) | set(gds_pins)):
    if name in supply_pins:
        continue
    if name not in gds_pins:
        miss("LEF pin %s has no pin shape in the GDS" % name)
        continue
    if name not in signal_pins:
        miss("GDS pin %s is not in the LEF" % name)
        continue
    lef_shapes = sorted((layer, rect) for layer, rect in signal_pins[name]["rects"])
    gds_shapes = sorted((layer, box_tuple(box)) for layer, box in gds_pins[name])
    if len(lef_shapes) != len(gds_shapes) or not all(
            first[0] == second[0] and same_box(first[1], second[1]) for first, second in zip(lef_shapes, gds_shapes)):
        miss("pin %s: LEF %s, GDS %s" % (name, lef_shapes, gds_shapes))
        continue
    labelled = any(layer == label_layer and box.contains(point)
                   for layer, box in gds_pins[name] for label_layer, point in gds_labels.get(name, []))
    if not labelled:
        miss("pin %s has no label on its pin shape in the GDS" % name)
        continue
    checked += 1
print("ok: %d signal pins agree in name, layer, place and label" % checked)

# Compare the supply pins with the M8 and M9 metal
# The GDS marks only the M9 straps as pins, so the M8 pins are held to the drawn metal. Every
# M8 and M9 shape of the block must lie under a supply pin, since the top routes there.
print("Checking the supply pins")
if sorted(supply_pins) != ["VDD", "VSS"]:
    miss("supply pins are %s, wanted VDD and VSS" % " ".join(sorted(supply_pins)))
for layer in supply_layers:
    number = metal_layers[layer]
    drawn = db.Region(top.begin_shapes_rec(layer_index(number, 0))) if layer_index(number, 0) is not None else db.Region()
    drawn.merge()
    covered = db.Region()
    for name, pin in sorted(supply_pins.items()):
        rects = [rect for pin_layer, rect in pin["rects"] if pin_layer == layer]
        if not rects:
            miss("supply pin %s has no shape on %s" % (name, layer))
            continue
        pin_region = db.Region()
        for rect in rects:
            pin_region.insert(to_box(rect))
        outside = pin_region - drawn
        if not outside.is_empty():
            miss("supply pin %s on %s reaches past the drawn metal at %s" % (name, layer, outside.bbox().to_dtype(dbu)))
        if layer == "M9":
            gds_boxes = sorted(box_tuple(box) for pin_layer, box in gds_pins.get(name, []) if pin_layer == layer)
            lef_boxes = sorted(rects)
            if len(gds_boxes) != len(lef_boxes) or not all(same_box(a, b) for a, b in zip(gds_boxes, lef_boxes)):
                miss("supply pin %s on M9: %d LEF shapes, %d GDS pin shapes, or they differ" % (name, len(lef_boxes), len(gds_boxes)))
        covered += pin_region
        print("%s: %d pin shapes on %s" % (name, len(rects), layer))
    loose = drawn - covered
    if not loose.is_empty():
        miss("%s metal of the block outside the supply pins, %d pieces, first at %s" % (
            layer, loose.count(), loose.bbox().to_dtype(dbu)))
    else:
        print("ok: all %s metal lies under the supply pins" % layer)

# Check the obstructions
print("Checking the obstructions")
for layer in sorted(lef["obs"]):
    if layer not in blocked_layers:
        miss("obstruction on %s, wanted M1 to M7 only" % layer)
for layer in blocked_layers:
    index = layer_index(metal_layers[layer], 0)
    if index is None:
        continue
    extent = top.bbox(index)
    if extent.empty():
        continue
    rects = lef["obs"].get(layer, [])
    if any(extent.inside(to_box(rect)) for rect in rects):
        print("ok: %s metal lies under the obstruction" % layer)
        continue
    drawn = db.Region(top.begin_shapes_rec(index))
    blocked = db.Region()
    for rect in rects:
        blocked.insert(to_box(rect))
    for name, pin in lef["pins"].items():
        for pin_layer, rect in pin["rects"]:
            if pin_layer == layer:
                blocked.insert(to_box(rect))
    outside = drawn - blocked
    if not outside.is_empty():
        miss("%s metal outside the obstruction and pins, first at %s" % (layer, outside.bbox().to_dtype(dbu)))
    else:
        print("ok: %s metal lies under the obstruction and pins" % layer)

if misses:
    print("LEF_GDS FAIL: %d misses" % len(misses))
    sys.exit(1)
print("LEF_GDS PASS")
