# ============================================================================
# check_handoff_abstract.py : abstract layers, pin openings and hidden metal
# ============================================================================

import os
import re
import sys

BLOCK_TOP_LAYER = "M7"

# Every length is held in integer nanometres, so that shapes that abut do
# not overlap by rounding.
def nm(value):
    return int(round(float(value) * 1000))

CHECK_NAME = "handoff_abstract"
passed = 0
failed = 0


def check(name, condition, message):
    global passed, failed
    print(f"{'PASS' if condition else 'FAIL'} {name}: {message}")
    if condition:
        passed += 1
    else:
        failed += 1


def input_path(variable):
    path = os.environ.get(variable, "")
    if not path or not os.path.isfile(path):
        raise RuntimeError(f"{variable}: no file '{path}'")
    return path


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def distance(a, b):
    dx = max(a[0] - b[2], b[0] - a[2], 0)
    dy = max(a[1] - b[3], b[1] - a[3], 0)
    return (dx * dx + dy * dy) ** 0.5


def subtract(boxes, holes):
    for hole in holes:
        pieces = []
        for box in boxes:
            if not overlaps(box, hole):
                pieces.append(box)
                continue
            x0, y0, x1, y1 = box
            if hole[0] > x0:
                pieces.append((x0, y0, hole[0], y1))
            if hole[2] < x1:
                pieces.append((hole[2], y0, x1, y1))
            cx0, cx1 = max(x0, hole[0]), min(x1, hole[2])
            if hole[1] > y0:
                pieces.append((cx0, y0, cx1, hole[1]))
            if hole[3] < y1:
                pieces.append((cx0, hole[3], cx1, y1))
        boxes = pieces
    return boxes


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_tech(path):
    """Layers in stack order: name -> type, pitch, width, spacing and the
    rows of a one-length spacing table."""
    layers = {}
    name = None
    in_table = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            name = words[1]
            layers[name] = {"type": None, "pitch": 0, "width": 0, "spacing": 0, "table": []}
            in_table = False
        elif name and words[0] == "TYPE":
            layers[name]["type"] = words[1]
        elif name and words[0] == "SPACINGTABLE":
            in_table = True
        elif name and in_table and words[0] == "WIDTH":
            layers[name]["table"].append((nm(words[1]), nm(words[2].rstrip(";"))))
            in_table = not line.rstrip().endswith(";")
        elif name and words[0] in ("PITCH", "WIDTH", "SPACING") and len(words) == 3 and words[2] == ";":
            layers[name][words[0].lower()] = nm(words[1])
        elif words[0] == "END" and len(words) == 2 and words[1] == name:
            name = None
    return layers


def spacing(layer, width):
    """Spacing that a shape of the given width asks on its layer, from the
    spacing table where the layer has one."""
    value = layer["spacing"]
    for least, table_value in layer["table"]:
        if width >= least:
            value = max(value, table_value)
    return value


def read_abstract(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        raise RuntimeError(f"{path}: no SIZE")
    pins = {}
    obstructions = {}
    every_layer = set()
    section = None
    layer = None
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            section, name = "pin", words[1]
            pins[name] = {"use": "SIGNAL", "shapes": []}
        elif words[0] == "OBS":
            section = "obstruction"
        elif words[0] == "USE" and section == "pin":
            pins[name]["use"] = words[1].rstrip(";")
        elif words[0] == "LAYER":
            layer = words[1].rstrip(";")
            every_layer.add(layer)
        elif words[0] == "RECT":
            box = tuple(nm(value) for value in words[1:5])
            if section == "pin":
                pins[name]["shapes"].append((layer, box))
            elif section == "obstruction":
                obstructions.setdefault(layer, []).append(box)
        elif words[0] == "END" and section == "pin" and len(words) == 2 and words[1] == name:
            section = None
        elif words == ["END"] and section == "obstruction":
            section = None
    return (nm(size.group(1)), nm(size.group(2))), pins, obstructions, every_layer


def read_tech_vias(path):
    """Metal and cut rectangles of each fixed via of the technology LEF."""
    vias = {}
    name = None
    layer = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "VIA":
            name = words[1]
            vias[name] = []
        elif name and words[0:1] == ["LAYER"]:
            layer = words[1].rstrip(";")
        elif name and words[0:1] == ["RECT"]:
            vias[name].append((layer, tuple(nm(value) for value in words[1:5])))
        elif name and words[0:1] == ["END"] and words[1:2] == [name]:
            name = None
    return vias


def def_via(text, units):
    """Rectangles of a via of the DEF's VIAS section, given by shapes or by
    a via rule's cut array and enclosures."""
    shapes = []
    for layer, x0, y0, x1, y1 in re.findall(r"\+\s*RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
        shapes.append((layer, tuple(int(value) * 1000 // units for value in (x0, y0, x1, y1))))
    rule = {key: value.split() for key, value in re.findall(r"\+\s*(CUTSIZE|LAYERS|CUTSPACING|ENCLOSURE|ROWCOL)\s+([^+;]+)", text)}
    if not shapes and len(rule) == 5:
        cut_x, cut_y = (int(value) for value in rule["CUTSIZE"])
        space_x, space_y = (int(value) for value in rule["CUTSPACING"])
        rows, columns = (int(value) for value in rule["ROWCOL"])
        bottom_x, bottom_y, top_x, top_y = (int(value) for value in rule["ENCLOSURE"])
        half_x = (columns * cut_x + (columns - 1) * space_x) // 2
        half_y = (rows * cut_y + (rows - 1) * space_y) // 2
        bottom, cut, top = rule["LAYERS"]
        for layer, ex, ey in ((bottom, bottom_x, bottom_y), (top, top_x, top_y)):
            shapes.append((layer, tuple(value * 1000 // units for value in (-half_x - ex, -half_y - ey, half_x + ex, half_y + ey))))
    if not shapes:
        raise RuntimeError(f"unread via '{text.strip()[:80]}'")
    return shapes


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (nm(words[1]), nm(words[3]))
    return sizes


def read_layout(path, layers, tech_vias, keep, macro_sizes):
    """Metal of the routed layout on the layers in keep, inside the boxes of
    keep[layer], as (layer, box, owner) with owner the net or instance."""
    units = None
    shapes = []
    section = None
    statement = []
    vias = dict(tech_vias)

    def wanted(layer, box):
        return layer in keep and any(overlaps(box, region) for region in keep[layer])

    def wire(layer, points, width, owner):
        half = width // 2
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            box = (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)
            if wanted(layer, box):
                shapes.append((layer, box, owner))

    def via(point, name, layer_below, owner):
        if name not in vias:
            raise RuntimeError(f"{path}: via {name} is defined nowhere")
        for layer, (x0, y0, x1, y1) in vias[name]:
            box = (point[0] + x0, point[1] + y0, point[0] + x1, point[1] + y1)
            if wanted(layer, box):
                shapes.append((layer, box, owner))

    def routes(text, owner, special):
        ndr = "NONDEFAULTRULE" in text
        for part in re.split(r"\b(?:ROUTED|FIXED|COVER|NEW)\b", text)[1:]:
            words = re.findall(r"\(\s*[^)]*\)|[^\s()]+", part)
            if not words:
                continue
            layer = words[0]
            if layer not in layers:
                continue
            at = 1
            if special and at < len(words) and re.match(r"^-?\d+$", words[at]):
                width = int(words[at]) * 1000 // units
                at += 1
            else:
                width = layers[layer]["width"] * (2 if ndr else 1)
            points = []
            last = None
            patch = False
            for word in words[at:]:
                if word == "RECT":
                    patch = True
                    continue
                if patch and word.startswith("(") and last is not None:
                    dx0, dy0, dx1, dy1 = (int(value) * 1000 // units for value in word.strip("()").split())
                    box = (last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1)
                    if wanted(layer, box):
                        shapes.append((layer, box, owner))
                    patch = False
                    continue
                if word.startswith("("):
                    values = word.strip("()").split()
                    if len(values) < 2:
                        continue
                    x = last[0] if values[0] == "*" else int(values[0]) * 1000 // units
                    y = last[1] if values[1] == "*" else int(values[1]) * 1000 // units
                    last = (x, y)
                    points.append(last)
                elif word in ("+", ";", "SHAPE", "STRIPE", "COREWIRE", "FOLLOWPIN", "IOWIRE", "MASK", "VIRTUAL"):
                    continue
                elif last is not None and not re.match(r"^-?\d", word):
                    via(last, word, layer, owner)
            if len(points) > 1:
                wire(layer, points, width, owner)

    with open(path) as channel:
        for line in channel:
            if units is None:
                found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if found:
                    units = int(found.group(1))
                    if 1000 % units:
                        raise RuntimeError(f"{path}: {units} units a micron")
                continue
            words = line.split()
            if not words:
                continue
            if words[0] in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS") and len(words) >= 2:
                section = words[0]
                statement = []
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            head = text.split()
            if section == "VIAS":
                vias[head[1]] = def_via(text, units)
            elif section == "COMPONENTS":
                master = head[2]
                place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
                if master in macro_sizes and place:
                    width, height = macro_sizes[master]
                    if place.group(3) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x, y = int(place.group(1)) * 1000 // units, int(place.group(2)) * 1000 // units
                    for layer in keep:
                        if wanted(layer, (x, y, x + width, y + height)):
                            shapes.append((layer, (x, y, x + width, y + height), head[1]))
            elif section == "PINS":
                pin_layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
                if pin_layer and place and place.group(3) == "N":
                    x, y = int(place.group(1)), int(place.group(2))
                    box = tuple(value * 1000 // units for value in (x + int(pin_layer.group(2)), y + int(pin_layer.group(3)),
                                                            x + int(pin_layer.group(4)), y + int(pin_layer.group(5))))
                    if wanted(pin_layer.group(1), box):
                        shapes.append((pin_layer.group(1), box, "pin " + head[1]))
            else:
                routes(text, head[1], section == "SPECIALNETS")
    if units is None:
        raise RuntimeError(f"{path}: no UNITS")
    return shapes


def pin_nets(path):
    """Net of each block pin, read from the PINS section."""
    nets = {}
    inside = False
    for line in open(path):
        words = line.split()
        if words[:1] == ["PINS"]:
            inside = True
        elif words[:2] == ["END", "PINS"]:
            break
        elif inside and words[:1] == ["-"]:
            found = re.search(r"\+\s+NET\s+(\S+)", line)
            if found:
                nets[words[1]] = found.group(1)
    return nets


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def main():
    handoff = os.environ.get("HANDOFF_DIR", "build/handoff")
    lef = os.environ.get("HANDOFF_LEF") or os.path.join(handoff, "xeng.lef")
    if not os.path.isfile(lef):
        raise RuntimeError(f"HANDOFF_LEF: no file '{lef}'")
    layers = read_tech(input_path("TECH_LEF"))
    macro_sizes = read_macro_sizes(os.environ.get("MACRO_LEFS", "").split())
    if not macro_sizes:
        raise RuntimeError("MACRO_LEFS gives no macro size")
    (width, height), pins, obstructions, every_layer = read_abstract(lef)
    die = (0, 0, width, height)

    routing = [name for name in layers if layers[name]["type"] == "ROUTING"]
    top = routing.index(BLOCK_TOP_LAYER)
    expected = routing[: top + 1]
    stack = list(layers)
    allowed = set(expected) | {name for name in stack[stack.index(expected[0]):stack.index(BLOCK_TOP_LAYER)]
                               if layers[name]["type"] == "CUT"}

    # Layers
    missing = [name for name in expected if name not in obstructions]
    foreign = sorted(every_layer - allowed)
    check("lef_layers", not missing and not foreign and pins,
          f"obstructions on {', '.join(sorted(obstructions))}; routing layers without one: {missing or 'none'}; "
          f"layers outside M1 to {BLOCK_TOP_LAYER} and their cuts: {foreign or 'none'}")

    # Pin openings
    signal = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    faults = []
    for name, pin in signal.items():
        if len(pin["shapes"]) != 1:
            faults.append(f"{name} has {len(pin['shapes'])} shapes")
            continue
        layer, box = pin["shapes"][0]
        if not (box[0] <= 0 or box[1] <= 0 or box[2] >= width or box[3] >= height):
            faults.append(f"{name} does not touch the edge")
        for obstruction in obstructions.get(layer, []):
            width_of = min(obstruction[2] - obstruction[0], obstruction[3] - obstruction[1])
            if distance(box, obstruction) < spacing(layers[layer], width_of):
                faults.append(f"{name} on {layer} lies {distance(box, obstruction) / 1000:.3f} um from an obstruction")
                break
    check("lef_pin_openings", not faults and signal,
          f"{len(signal)} signal pins at the die edge with every obstruction on their layer at least the spacing of its width away"
          + (f", {len(faults)} faults: {faults[:4]}" if faults else ""))

    # Cover
    faults = []
    for layer, boxes in sorted(obstructions.items()):
        if any(box[0] < 0 or box[1] < 0 or box[2] > width or box[3] > height for box in boxes):
            faults.append(f"{layer} obstruction outside the die")
        open_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in subtract([die], boxes))
        # An opening may reach three track pitches past its pin on every side.
        reach = 3 * layers[layer]["pitch"]
        allowance = sum((shape[1][2] - shape[1][0] + 2 * reach) * (shape[1][3] - shape[1][1] + 2 * reach)
                        for pin in signal.values() for shape in pin["shapes"] if shape[0] == layer)
        if open_area < 0 or open_area > allowance:
            faults.append(f"{layer} leaves {open_area / 1e6:.4f} um2 open against {allowance / 1e6:.4f} um2 of pin openings")
    check("lef_cover", not faults,
          "every obstruction layer closes the die but for the pin openings"
          + (f", {len(faults)} faults: {faults[:4]}" if faults else ""))

    # Hidden metal
    openings = {}
    owners = {}
    nets = pin_nets(input_path("HANDOFF_DEF"))
    for name, pin in signal.items():
        for layer, box in pin["shapes"]:
            pitch = layers[layer]["pitch"]
            region = (max(box[0] - 2 * pitch, 0), max(box[1] - 2 * pitch, 0),
                      min(box[2] + 2 * pitch, width), min(box[3] + 2 * pitch, height))
            for piece in subtract([region], [o for o in obstructions.get(layer, []) if overlaps(o, region)]):
                openings.setdefault(layer, []).append(piece)
                owners[(layer, piece)] = (name, nets.get(name))
    tech_vias = read_tech_vias(input_path("TECH_LEF"))
    shapes = read_layout(input_path("HANDOFF_DEF"), layers, tech_vias, openings, macro_sizes)
    faults = []
    for layer, box, owner in shapes:
        for piece in openings[layer]:
            pin, net = owners[(layer, piece)]
            if owner in (net, "pin " + pin):
                continue
            if overlaps(box, piece):
                faults.append(f"{owner} on {layer} in the opening of {pin}")
    check("lef_hidden_metal", not faults and openings,
          f"{sum(len(p) for p in openings.values())} opening pieces on {', '.join(sorted(openings))} hold metal of their own pin's net only, "
          f"{len(shapes)} layout shapes near them read"
          + (f", {len(faults)} faults: {faults[:4]}" if faults else ""))


try:
    main()
except Exception as error:
    print(f"FAIL {CHECK_NAME}: {error}")
    failed += 1
print(f"{CHECK_NAME}: {passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
