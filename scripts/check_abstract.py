# Abstract of a level against its final DEF and GDS: outline, pins and obstructions

import re
import sys

import klayout.db as db

# Inputs, given with -rd
lef_file = globals()["lef_file"]
def_file = globals()["def_file"]
gds_file = globals()["gds_file"]
map_file = globals()["layer_map"]
level = globals()["top_cell"]

failures = []


def fail(item, text):
    failures.append(item)
    print(f"FAIL {item}: {text}")


def finish():
    if failures:
        print(f"check_abstract: {len(failures)} items failed")
        sys.exit(1)
    print("check_abstract: passed")
    sys.exit(0)


# Abstract
macro = None
size = None
pins = {}
obstructions = {}
with open(lef_file) as handle:
    section = None
    layer = None
    for number, line in enumerate(handle, 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        head = words[0]
        if head == "MACRO":
            macro = words[1]
        elif head == "SIZE" and macro:
            size = (float(words[1]), float(words[3]))
        elif head == "PIN":
            section = ("pin", words[1])
            pins[words[1]] = []
        elif head == "OBS":
            section = ("obs", None)
        elif head == "END" and len(words) > 1 and section and section[0] == "pin" and words[1] == section[1]:
            section = None
        elif head == "END" and len(words) == 1 and section and section[0] == "obs":
            section = None
        elif head == "LAYER" and section:
            layer = words[1]
        elif head in ("RECT", "POLYGON") and section:
            if head == "POLYGON":
                fail("lef_syntax", f"line {number}: polygons are not read by this check")
                continue
            box = tuple(float(value) for value in words[1:5])
            if section[0] == "pin":
                pins[section[1]].append((layer, box))
            else:
                obstructions.setdefault(layer, []).append(box)

if macro != level:
    fail("lef_macro", f"the abstract describes {macro}, not {level}")
    finish()

# Final DEF: outline and pins
units = None
outline = None
def_pins = {}
with open(def_file) as handle:
    in_pins = False
    current = None
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            outline = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
        elif line.startswith("PINS "):
            in_pins = True
        elif line.startswith("END PINS"):
            break
        elif in_pins:
            text = line.strip()
            name = re.match(r"- (\S+) ", text)
            if name:
                current = {"shapes": [], "place": None}
                def_pins[name.group(1)] = current
                continue
            shape = re.match(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            place = re.match(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if shape:
                current["shapes"].append((shape.group(1), *map(int, shape.groups()[1:])))
            elif place:
                current["place"] = (int(place.group(1)), int(place.group(2)), place.group(3))
            elif text not in ("+ PORT", ";") and not text.startswith("+ NET") and not text.startswith("+ USE"):
                fail("def_syntax", f"unread line in PINS: {text}")

if units is None or outline is None or not def_pins:
    fail("def_read", f"{def_file} gave no units, outline or pins")
    finish()

if len(outline) == 2:
    (x0, y0), (x1, y1) = outline
    outline = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
die = db.Region(db.Polygon([db.Point(x, y) for x, y in outline]))
die_box = die.bbox()
lef_dbu = 1.0 / units


def to_dbu(box):
    return db.Box(*(round(value * units) for value in box))


# Outline
expected_size = (die_box.width() * lef_dbu, die_box.height() * lef_dbu)
if size is None or abs(size[0] - expected_size[0]) > 1e-6 or abs(size[1] - expected_size[1]) > 1e-6:
    fail("size", f"SIZE {size} against the die's bounding box {expected_size}")
elif die_box.left != 0 or die_box.bottom != 0:
    fail("size", f"the die's bounding box starts at {die_box.left} {die_box.bottom}, not at the origin")
else:
    print(f"PASS size: SIZE {size[0]:.2f} BY {size[1]:.2f} is the die's bounding box")

# Pins: every DEF pin in the abstract, on its layer, with a shape inside the DEF pin's box
pin_faults = 0
for name, pin in def_pins.items():
    if name not in pins:
        fail(f"pin {name}", "in the DEF but not in the abstract")
        pin_faults += 1
        continue
    if pin["place"] is None or pin["place"][2] != "N":
        fail(f"pin {name}", f"placement {pin['place']} is not read by this check")
        pin_faults += 1
        continue
    x, y, _ = pin["place"]
    lef_shapes = [(layer, to_dbu(box)) for layer, box in pins[name]]
    for layer, x0, y0, x1, y1 in pin["shapes"]:
        def_box = db.Box(x + x0, y + y0, x + x1, y + y1)
        if not any(lef_layer == layer and def_box.contains(box.p1) and def_box.contains(box.p2)
                   for lef_layer, box in lef_shapes):
            found = ", ".join(f"{lef_layer} {box}" for lef_layer, box in lef_shapes[:3]) or "no shape"
            fail(f"pin {name}", f"no abstract shape on {layer} inside the DEF box {def_box}; the abstract has {found}")
            pin_faults += 1
            break
for name in pins:
    if name not in def_pins:
        fail(f"pin {name}", "in the abstract but not in the DEF")
        pin_faults += 1
if not pin_faults:
    shapes = sum(len(pin["shapes"]) for pin in def_pins.values())
    print(f"PASS pins: {len(def_pins)} DEF pins with {shapes} shapes, each matched on its layer")

# Layers: the routing layers of the kit's map, and the GDS numbers of their drawing and pin shapes
drawing = {}
pin_purpose = {}
with open(map_file) as handle:
    for line in handle:
        words = line.split()
        if len(words) != 4 or words[0].startswith("#"):
            continue
        name, purposes, layer_number, datatype = words
        if "NET" in purposes.split(","):
            drawing[name] = (int(layer_number), int(datatype))
        elif purposes == "PIN,LEFPIN":
            pin_purpose[name] = (int(layer_number), int(datatype))

layout = db.Layout()
layout.read(gds_file)
if layout.cell(level) is None:
    fail("gds_read", f"{gds_file} has no cell {level}")
    finish()
cell = layout.cell(level)
if abs(layout.dbu - lef_dbu) > 1e-12:
    fail("gds_read", f"GDS unit {layout.dbu} um against the DEF's {lef_dbu} um")
    finish()

# Obstructions: each routing layer of the kit obstructed over the whole outline and nowhere else
routing = [name for name in drawing if name in pin_purpose]
obstruction_faults = 0
for name in routing:
    region = db.Region([to_dbu(box) for box in obstructions.get(name, [])]).merged()
    if region.is_empty():
        fail(f"obstruction {name}", "the abstract leaves the layer open")
        obstruction_faults += 1
        continue
    uncovered = die - region
    beyond = region - die
    if not uncovered.is_empty():
        fail(f"obstruction {name}", f"{uncovered.area() * lef_dbu ** 2:.2f} um2 of the outline open, within {uncovered.bbox()}")
        obstruction_faults += 1
    if not beyond.is_empty():
        fail(f"obstruction {name}", f"{beyond.area() * lef_dbu ** 2:.2f} um2 obstructed outside the outline, within {beyond.bbox()}")
        obstruction_faults += 1
for name in obstructions:
    if name not in routing:
        region = db.Region([to_dbu(box) for box in obstructions[name]]).merged()
        if not (region - die).is_empty():
            fail(f"obstruction {name}", "obstructed outside the outline")
            obstruction_faults += 1
if not obstruction_faults:
    open_layers = ", ".join(name for name in obstructions if name not in routing)
    print(f"PASS obstructions: {len(routing)} routing layers obstructed over the outline exactly, and only there "
          f"(also {open_layers})")

# GDS: no shape outside the outline on any layer, and each pin drawn on its pin purpose
outside = db.Region(die_box.enlarged(200 * units, 200 * units)) - die
offending = {}
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    key = f"{info.layer}/{info.datatype}"
    own = db.Region(cell.shapes(layer_index)) & outside
    if not own.is_empty():
        offending.setdefault(key, []).append(f"{own.count()} shapes of {level} itself within {own.bbox()}")
holes = [polygon.bbox() for polygon in (db.Region(die_box) - die).each()]


def inside(box):
    return die_box.contains(box.p1) and die_box.contains(box.p2) and not any(box.overlaps(hole) for hole in holes)


for instance in cell.each_inst():
    if inside(instance.bbox()):
        continue
    for layer_index in layout.layer_indexes():
        layer_box = instance.bbox(layer_index)
        if layer_box.empty():
            continue
        beyond = db.Region(layer_box) - die
        if not beyond.is_empty():
            info = layout.get_info(layer_index)
            offending.setdefault(f"{info.layer}/{info.datatype}", []).append(
                f"{instance.cell.name} {instance.trans} reaches {beyond.bbox()}")
notch = db.Region(holes)
in_notch = []
for layer_index in layout.layer_indexes():
    if (db.Region(cell.shapes(layer_index)) & notch).is_empty():
        continue
    info = layout.get_info(layer_index)
    in_notch.append(f"{info.layer}/{info.datatype}")
for instance in cell.each_inst():
    if instance.bbox().overlaps(notch.bbox()) and not (db.Region(instance.bbox()) & notch).is_empty():
        in_notch.append(f"{instance.cell.name} {instance.trans}")
if in_notch:
    fail("notch", f"{len(in_notch)} layers or cells reach into the notch: {', '.join(in_notch[:5])}")
elif holes:
    print(f"PASS notch: no shape of any layer in {', '.join(str(hole) for hole in holes)}")

if offending:
    for key, places in sorted(offending.items()):
        shown = "; ".join(places[:3]) + (f"; and {len(places) - 3} more" if len(places) > 3 else "")
        fail(f"gds_outline {key}", f"{len(places)} outside the outline: {shown}")
else:
    print("PASS gds_outline: no shape of any layer outside the outline")

numbers = {}
for name, (layer_number, datatype) in pin_purpose.items():
    index = layout.find_layer(layer_number, datatype)
    numbers[name] = db.Region(cell.shapes(index)) if index is not None else db.Region()
gds_faults = 0
for name, shapes in pins.items():
    for layer, box in shapes:
        if layer not in numbers:
            fail(f"gds_pin {name}", f"layer {layer} has no pin purpose in the map")
            gds_faults += 1
            break
        if (db.Region(to_dbu(box)) - numbers[layer]).is_empty():
            continue
        fail(f"gds_pin {name}", f"the abstract's {layer} shape {to_dbu(box)} is not drawn as a pin in the GDS")
        gds_faults += 1
        break
if not gds_faults:
    print(f"PASS gds_pins: every shape of the {len(pins)} abstract pins is drawn as a pin shape in the GDS")

finish()
