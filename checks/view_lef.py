#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys
from collections import defaultdict

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import result  # noqa: E402
from grid_share import ReadError as RuleError, read_lef_layers, spacing_for  # noqa: E402

NAME = "view_lef"
SUPPLY_LAYER = "M7"
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class ReadError(Exception):
    pass


def to_units(value, units):
    return int(round(float(value) * units))


def normal(x0, y0, x1, y1):
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def transform(rect, orient, x, y):
    """A rectangle of a DEF pin or via, turned by its orientation about (0, 0) and moved to (x, y)."""
    turns = {
        "N": lambda a, b: (a, b), "S": lambda a, b: (-a, -b), "W": lambda a, b: (-b, a), "E": lambda a, b: (b, -a),
        "FN": lambda a, b: (-a, b), "FS": lambda a, b: (a, -b), "FW": lambda a, b: (b, a), "FE": lambda a, b: (-b, -a),
    }
    ax, ay = turns[orient](rect[0], rect[1])
    bx, by = turns[orient](rect[2], rect[3])
    return normal(ax + x, ay + y, bx + x, by + y)


# technology and cell LEF

def lef_blocks(text, keyword):
    """(name, body) of every top-level block that opens with the keyword and ends with END name."""
    return re.findall(rf"^{keyword}\s+(\S+)[^\n]*\n(.*?)^END\s+\1\s*$", text, re.M | re.S)


def layer_rects(body, units):
    """{layer: [rect]} from LAYER and RECT statements, in database units."""
    found = defaultdict(list)
    layer = None
    for statement in body.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and layer:
            numbers = [to_units(value, units) for value in words[1:] if re.fullmatch(r"-?[\d.]+", value)][-4:]
            if len(numbers) != 4:
                raise ReadError(f"unreadable RECT '{statement.strip()}'")
            found[layer].append(normal(*numbers))
        elif words[0] in ("POLYGON", "VIA"):
            raise ReadError(f"{words[0]} in LEF geometry is not read")
    return found


def read_tech(path, units):
    text = pathlib.Path(path).read_text()
    routing = re.findall(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+ROUTING\b", text, re.M)
    rules = read_lef_layers(path, routing)
    vias = {name: dict(layer_rects(body, units)) for name, body in lef_blocks(text, "VIA")}
    return routing, rules, vias


def read_masters(paths, units):
    """Size and the pin and obstruction shapes, by layer, of each cell and macro."""
    masters = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for name, body in lef_blocks(text, "MACRO"):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            if not size:
                continue
            shapes = defaultdict(list)
            for part in re.findall(r"^\s*(?:PORT|OBS)\s*\n(.*?)^\s*END\s*$", body, re.M | re.S):
                for layer, rects in layer_rects(part, units).items():
                    shapes[layer].extend(rects)
            masters[name] = ((to_units(size.group(1), units), to_units(size.group(2), units)), dict(shapes))
    return masters


def read_abstract(path, design, units):
    text = pathlib.Path(path).read_text()
    macros = dict(lef_blocks(text, "MACRO"))
    if design not in macros:
        raise ReadError(f"{path}: no MACRO {design}")
    body = macros[design]
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise ReadError(f"{path}: no SIZE")
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    foreign = re.search(rf"^\s*FOREIGN\s+{re.escape(design)}\s+(\S+)\s+(\S+)\s*;", body, re.M)
    symmetry = re.search(r"^\s*SYMMETRY\s+([^;]*);", body, re.M)
    abstract = {
        "size": (to_units(size.group(1), units), to_units(size.group(2), units)),
        "origin": tuple(to_units(value, units) for value in origin.groups()) if origin else (0, 0),
        "foreign": tuple(to_units(value, units) for value in foreign.groups()) if foreign else (0, 0),
        "symmetry": set(symmetry.group(1).split()) if symmetry else set(),
        "pins": {},
        "obs": {},
    }
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\w+)", pin)
        use = re.search(r"USE\s+(\w+)", pin)
        shapes = set()
        for port in re.findall(r"^\s*PORT\s*\n(.*?)^\s*END\s*$", pin, re.M | re.S):
            for layer, rects in layer_rects(port, units).items():
                shapes.update((layer, rect) for rect in rects)
        abstract["pins"][name] = {
            "direction": direction.group(1) if direction else "",
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes,
        }
    obs = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", body, re.M | re.S)
    if obs:
        abstract["obs"] = dict(layer_rects(obs.group(1), units))
    return abstract


# routed DEF

def def_section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}\s*$", text, re.M | re.S)
    return match.group(1) if match else ""


def def_vias(section, tech_vias):
    """{via: {layer: [rect]}} of the DEF's own vias, with the technology's vias beside them."""
    vias = dict(tech_vias)
    for entry in re.split(r"^\s*-\s+", section, flags=re.M)[1:]:
        name = entry.split()[0]
        rects = defaultdict(list)
        for layer, x0, y0, x1, y1 in re.findall(
                r"\+\s*RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
            rects[layer].append(normal(int(x0), int(y0), int(x1), int(y1)))
        rule = re.search(r"\+\s*CUTSIZE\s+(\d+)\s+(\d+).*?\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)"
                         r".*?\+\s*CUTSPACING\s+(\d+)\s+(\d+).*?\+\s*ENCLOSURE\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", entry, re.S)
        if rule:
            cut_x, cut_y, bottom, _, top, space_x, space_y, bottom_x, bottom_y, top_x, top_y = rule.groups()
            rows, columns = 1, 1
            rowcol = re.search(r"\+\s*ROWCOL\s+(\d+)\s+(\d+)", entry)
            if rowcol:
                rows, columns = int(rowcol.group(1)), int(rowcol.group(2))
            half_x = (columns * int(cut_x) + (columns - 1) * int(space_x)) / 2
            half_y = (rows * int(cut_y) + (rows - 1) * int(space_y)) / 2
            shift_x, shift_y = 0, 0
            origin = re.search(r"\+\s*ORIGIN\s+(-?\d+)\s+(-?\d+)", entry)
            if origin:
                shift_x, shift_y = int(origin.group(1)), int(origin.group(2))
            if re.search(r"\+\s*OFFSET", entry):
                raise ReadError(f"via {name}: OFFSET is not read")
            for layer, grow_x, grow_y in ((bottom, int(bottom_x), int(bottom_y)), (top, int(top_x), int(top_y))):
                rects[layer].append((int(shift_x - half_x - grow_x), int(shift_y - half_y - grow_y),
                                     int(shift_x + half_x + grow_x), int(shift_y + half_y + grow_y)))
        if not rects:
            raise ReadError(f"via {name}: no shapes read")
        vias[name] = dict(rects)
    return vias


def path_shapes(statement, width_of, vias, special):
    """Rectangles of one routing statement: a layer, points, vias and RECTs."""
    words = re.findall(r"\(|\)|[^\s()]+", statement)
    if not words:
        return []
    layer = words[0]
    index = 1
    width = None
    if special:
        width = int(words[1])
        index = 2
    shapes = []
    points = []
    taper = False
    while index < len(words):
        word = words[index]
        if word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            last = points[-1] if points else (None, None)
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            points.append((x, y))
            index = close + 1
        elif word == "RECT":
            close = words.index(")", index)
            x0, y0, x1, y1 = (int(value) for value in words[index + 2:close])
            base = points[-1] if points else (0, 0)
            shapes.append((layer, normal(base[0] + x0, base[1] + y0, base[0] + x1, base[1] + y1)))
            index = close + 1
        elif word in ("TAPER", "+"):
            taper = taper or word == "TAPER"
            index += 1
        elif word in ("TAPERRULE", "STYLE", "MASK", "SHAPE"):
            index += 2
        elif word == "VIRTUAL":
            close = words.index(")", index)
            index = close + 1
        elif word in vias:
            orient = "N"
            index += 1
            if index < len(words) and words[index] in ORIENTS:
                orient = words[index]
                index += 1
            for via_layer, rects in vias[word].items():
                shapes.extend((via_layer, transform(rect, orient, *points[-1])) for rect in rects)
        else:
            raise ReadError(f"unread word '{word}' in routing on {layer}")
    wire = width if width is not None else width_of(layer, taper)
    half = wire // 2
    # regular wires run half their width past each point, special wires end on it
    grow = 0 if special else half
    for (ax, ay), (bx, by) in zip(points, points[1:]):
        if ax == bx:
            shapes.append((layer, (ax - half, min(ay, by) - grow, ax + half, max(ay, by) + grow)))
        elif ay == by:
            shapes.append((layer, (min(ax, bx) - grow, ay - half, max(ax, bx) + grow, ay + half)))
        else:
            raise ReadError(f"diagonal wire on {layer}")
    return shapes


def net_shapes(entry, width_of, vias, special):
    entry = re.sub(r"#[^\n]*", "", entry)
    shapes = []
    rule = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", entry)
    rule = rule.group(1) if rule else None
    for layer, x0, y0, x1, y1 in re.findall(
            r"\+\s*RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
        shapes.append((layer, normal(int(x0), int(y0), int(x1), int(y1))))
    entry = re.sub(r"\+\s*RECT\s+\S+\s+\([^)]*\)\s*\([^)]*\)", " ", entry)
    if "POLYGON" in entry:
        raise ReadError("polygons in net wiring are not read")
    routed = re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD|SHIELD\s+\S+)\b", entry)[1:]
    for block in routed:
        block = re.split(r"\+\s*(?:USE|SOURCE|WEIGHT|PROPERTY|NONDEFAULTRULE|ORIGINAL|PATTERN|ESTCAP|FIXEDBUMP|FREQUENCY|VOLTAGE)\b", block)[0]
        for statement in re.split(r"\bNEW\b", block):
            statement = statement.strip().rstrip(";").strip()
            if statement:
                shapes.extend(path_shapes(statement, lambda layer, taper: width_of(layer, None if taper else rule),
                                          vias, special))
    return shapes


def read_def(path, units_expected, tech_vias, default_width, masters):
    text = pathlib.Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not units or not die:
        raise ReadError(f"{path}: no units or rectangular die area")
    if int(units.group(1)) != units_expected:
        raise ReadError(f"{path}: {units.group(1)} units a micron, {units_expected} expected")
    layout = {"die": tuple(int(value) for value in die.groups()), "tracks": defaultdict(dict)}
    for axis, start, count, step, layers in re.findall(
            r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+([^;]+);", text, re.M):
        for layer in layers.split():
            layout["tracks"][layer].setdefault(axis, (int(start), int(count), int(step)))

    vias = def_vias(def_section(text, "VIAS"), tech_vias)
    rules = {}
    for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);", def_section(text, "NONDEFAULTRULES"), re.M | re.S):
        rules[name] = {layer: int(width) for layer, width in re.findall(r"\+\s*LAYER\s+(\S+)\s+WIDTH\s+(\d+)", body)}

    def width_of(layer, rule):
        if rule and rule in rules and layer in rules[rule]:
            return rules[rule][layer]
        return default_width[layer]

    pins = {}
    for entry in re.split(r"^\s*-\s+", def_section(text, "PINS"), flags=re.M)[1:]:
        name = entry.split()[0]
        net = re.search(r"\+\s*NET\s+(\S+)", entry)
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", entry)
        use = re.search(r"\+\s*USE\s+(\w+)", entry)
        ports = re.split(r"\+\s*PORT\b", entry)
        ports = ports[1:] if len(ports) > 1 else ports
        shapes = set()
        for port in ports:
            place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", port)
            if not place:
                raise ReadError(f"pin {name}: not placed")
            x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            for layer, x0, y0, x1, y1 in re.findall(
                    r"\+\s*LAYER\s+(\S+)(?:\s+(?:MASK|SPACING|DESIGNRULEWIDTH)\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                shapes.add((layer, transform((int(x0), int(y0), int(x1), int(y1)), orient, x, y)))
            if re.search(r"\+\s*(?:POLYGON|VIA)\b", port):
                raise ReadError(f"pin {name}: polygons and vias in pins are not read")
        pins[name] = {"net": net.group(1) if net else name, "direction": direction.group(1) if direction else "",
                      "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    layout["pins"] = pins

    shapes = defaultdict(list)
    supply = defaultdict(list)
    for entry in re.split(r"^\s*-\s+", def_section(text, "SPECIALNETS"), flags=re.M)[1:]:
        name = entry.split()[0]
        use = re.search(r"\+\s*USE\s+(\w+)", entry)
        for layer, rect in net_shapes(entry, width_of, vias, special=True):
            shapes[layer].append(rect)
            if use and use.group(1) in ("POWER", "GROUND") and layer == SUPPLY_LAYER:
                supply[name].append(rect)
    for entry in re.split(r"^\s*-\s+", def_section(text, "NETS"), flags=re.M)[1:]:
        for layer, rect in net_shapes(entry, width_of, vias, special=False):
            shapes[layer].append(rect)
    layout["shapes"] = shapes
    layout["supply"] = supply

    cells = defaultdict(list)
    for entry in re.split(r"^\s*-\s+", def_section(text, "COMPONENTS"), flags=re.M)[1:]:
        name, master = entry.split()[:2]
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", entry)
        if not place:
            raise ReadError(f"component {name} is not placed")
        x, y, orient = place.groups()
        if master not in masters:
            raise ReadError(f"no LEF for {master} ({name})")
        (width, height), geometry = masters[master]
        # the placement point is the lower left corner of the turned cell
        outline = transform((0, 0, width, height), orient, 0, 0)
        shift_x, shift_y = int(x) - outline[0], int(y) - outline[1]
        for layer, rects in geometry.items():
            cells[layer].extend(transform(rect, orient, shift_x, shift_y) for rect in rects)
    layout["cells"] = cells
    return layout


# comparisons

class Index:
    """Rectangles in buckets of a fixed grid, for coverage queries."""

    def __init__(self, rects, step):
        self.step = step
        self.buckets = defaultdict(list)
        for rect in rects:
            for bx in range(rect[0] // step, rect[2] // step + 1):
                for by in range(rect[1] // step, rect[3] // step + 1):
                    self.buckets[(bx, by)].append(rect)

    def near(self, box):
        found = set()
        for bx in range(box[0] // self.step, box[2] // self.step + 1):
            for by in range(box[1] // self.step, box[3] // self.step + 1):
                found.update(self.buckets.get((bx, by), ()))
        return found

    def covers(self, box):
        """True when the union of the rectangles holds the whole box."""
        parts = [(max(r[0], box[0]), max(r[1], box[1]), min(r[2], box[2]), min(r[3], box[3])) for r in self.near(box)]
        parts = [part for part in parts if part[0] < part[2] and part[1] < part[3]]
        if any(part == box for part in parts):
            return True
        xs = sorted({box[0], box[2], *(value for part in parts for value in (part[0], part[2]))})
        ys = sorted({box[1], box[3], *(value for part in parts for value in (part[1], part[3]))})
        for x0, x1 in zip(xs, xs[1:]):
            for y0, y1 in zip(ys, ys[1:]):
                if x0 >= x1 or y0 >= y1:
                    continue
                if not any(p[0] <= x0 and x1 <= p[2] and p[1] <= y0 and y1 <= p[3] for p in parts):
                    return False
        return True


def edge_of(rect, die):
    x0, y0, x1, y1 = die
    if rect[0] <= x0:
        return "west"
    if rect[2] >= x1:
        return "east"
    if rect[1] <= y0:
        return "south"
    if rect[3] >= y1:
        return "north"
    return "inside"


def bus_name(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def pin_map(abstract, die, units):
    """Lines of the pin map: bus, edge, layer, count and the span of pin centres along the edge."""
    groups = defaultdict(list)
    for name, pin in abstract["pins"].items():
        for layer, rect in pin["shapes"]:
            edge = edge_of(rect, die)
            along = (rect[1] + rect[3]) / 2 if edge in ("west", "east") else (rect[0] + rect[2]) / 2
            groups[(bus_name(name), edge, layer)].append(along)
    lines = []
    for (bus, edge, layer), places in sorted(groups.items(), key=lambda item: (item[0][1], min(item[1]))):
        axis = "y" if edge in ("west", "east") else "x"
        lines.append(f"pin map: {bus} {edge} {layer} {len(places)} {axis} {min(places) / units:.3f} to {max(places) / units:.3f}")
    return lines


def free_tracks(layer, rule, tracks, rects, units):
    """Tracks of the layer's preferred direction on which no shape comes within spacing of a minimum-width wire."""
    axis = "X" if rule["vertical"] else "Y"
    if axis not in tracks:
        raise ReadError(f"no {axis} tracks on {layer}")
    start, count, step = tracks[axis]
    half = rule["width"] * units / 2
    taken = bytearray(count)
    for rect in rects:
        low, high = (rect[0], rect[2]) if rule["vertical"] else (rect[1], rect[3])
        space = spacing_for(rule["spacing"], (high - low) / units) * units
        first = int((low - space - half - start) // step) + 1
        last = int(-((start - (high + space + half)) // step)) - 1
        for index in range(max(first, 0), min(last, count - 1) + 1):
            taken[index] = 1
    return count - sum(taken), count


def rect_text(rect, units):
    return f"({rect[0] / units:g} {rect[1] / units:g}) ({rect[2] / units:g} {rect[3] / units:g})"


def layer_blockage(abstract, layer):
    """Obstructions and pin shapes of the abstract on one layer."""
    pins = [rect for pin in abstract["pins"].values() for shape_layer, rect in pin["shapes"] if shape_layer == layer]
    return abstract["obs"].get(layer, []) + pins


def compare_outline(abstract, layout, symmetry, units, faults, log):
    x0, y0, x1, y1 = layout["die"]
    width, height = x1 - x0, y1 - y0
    if abstract["size"] != (width, height):
        faults.append(f"size {abstract['size'][0] / units:g} x {abstract['size'][1] / units:g} against the die "
                      f"{width / units:g} x {height / units:g}")
    if (x0, y0) != (0, 0) or abstract["origin"] != (0, 0) or abstract["foreign"] != (0, 0):
        faults.append("origin of the die, the LEF or its FOREIGN is not (0, 0)")
    missing = set(symmetry) - abstract["symmetry"]
    if missing:
        faults.append(f"SYMMETRY lacks {' '.join(sorted(missing))}, which mirrored copies need")
    log.append(f"size {abstract['size'][0] / units:.3f} x {abstract['size'][1] / units:.3f} um, "
               f"die {width / units:.3f} x {height / units:.3f} um, "
               f"symmetry {' '.join(sorted(abstract['symmetry'])) or 'none'}")


def compare_pins(abstract, layout, units, faults, log):
    lef_pins, def_pins = abstract["pins"], layout["pins"]
    faults.extend(f"pin {name} is not in the LEF" for name in sorted(set(def_pins) - set(lef_pins)))
    faults.extend(f"pin {name} is not in the DEF" for name in sorted(set(lef_pins) - set(def_pins)))
    for name in sorted(set(lef_pins) & set(def_pins)):
        lef, routed = lef_pins[name], def_pins[name]
        if lef["direction"] != routed["direction"]:
            faults.append(f"pin {name} is {lef['direction']} in the LEF and {routed['direction']} in the DEF")
        if lef["use"] != routed["use"]:
            faults.append(f"pin {name} has use {lef['use']} in the LEF and {routed['use']} in the DEF")
        if lef["shapes"] != routed["shapes"]:
            shown = lambda shapes: ", ".join(f"{layer} {rect_text(rect, units)}" for layer, rect in sorted(shapes)[:2]) or "none"
            faults.append(f"pin {name} shapes differ: LEF {shown(lef['shapes'] - routed['shapes'])}, "
                          f"DEF {shown(routed['shapes'] - lef['shapes'])}")
    log.extend(pin_map(abstract, layout["die"], units))


def compare_supply(abstract, layout, units, faults, log):
    """Every end of a supply strap on the north or south edge must be a pin of its net. Returns the number of ends."""
    _, y0, _, y1 = layout["die"]
    total = 0
    for net, shapes in sorted(layout["supply"].items()):
        pins = [rect for layer, rect in abstract["pins"].get(net, {"shapes": set()})["shapes"] if layer == SUPPLY_LAYER]
        straps = sorted(rect for rect in shapes if rect[3] - rect[1] > rect[2] - rect[0])
        if not straps:
            faults.append(f"no {SUPPLY_LAYER} straps on {net}")
            continue
        ends = 0
        for strap in straps:
            for edge, edge_y in (("south", y0), ("north", y1)):
                if not strap[1] <= edge_y <= strap[3]:
                    continue
                ends += 1
                if not any(pin[0] <= strap[0] and strap[2] <= pin[2] and pin[1] <= edge_y <= pin[3] for pin in pins):
                    faults.append(f"{edge} end of the {net} strap at x {(strap[0] + strap[2]) / 2 / units:.3f} is no pin")
        total += ends
        widths = sorted({(strap[2] - strap[0]) / units for strap in straps})
        centres = sorted({(strap[0] + strap[2]) / 2 for strap in straps})
        pitches = sorted({round((high - low) / units, 3) for low, high in zip(centres, centres[1:])})
        log.append(f"supply {net}: {len(straps)} {SUPPLY_LAYER} straps, width {'/'.join(f'{w:.3f}' for w in widths)} um, "
                   f"pitch {'/'.join(f'{p:.3f}' for p in pitches) or 'none'} um, first at x {centres[0] / units:.3f}, "
                   f"{ends} ends on the north and south edges, {len(pins)} pins")
    return total


def compare_obstructions(abstract, layout, routing, units, faults, log):
    """Every shape of the layout lies under an obstruction or a pin of its layer. Returns the layers so covered."""
    covered = []
    for layer in routing:
        used = layout["shapes"].get(layer, []) + layout["cells"].get(layer, [])
        if not used:
            if abstract["obs"].get(layer):
                faults.append(f"obstruction on {layer}, which the layout does not use")
            continue
        index = Index(layer_blockage(abstract, layer), 5 * units)
        bare = [rect for rect in used if not index.covers(rect)]
        if bare:
            faults.append(f"{len(bare)} shapes on {layer} outside the obstructions, first {rect_text(bare[0], units)}")
        else:
            covered.append(layer)
        log.append(f"obstruction {layer}: {len(abstract['obs'].get(layer, []))} shapes in the LEF, "
                   f"{len(used)} in the layout, {len(bare)} of them outside")
    others = sorted(set(abstract["obs"]) - set(routing))
    if others:
        log.append(f"obstructions on layers other than routing: {' '.join(others)}")
    return covered


def compare_tracks(abstract, layout, rules, open_layers, units, faults, log):
    """On the layers that the level above routes over the block, the LEF may close no track that the layout leaves free."""
    figures = []
    for layer in open_layers:
        rule, tracks = rules[layer], layout["tracks"][layer]
        shapes = layout["shapes"].get(layer, []) + layout["cells"].get(layer, [])
        free_layout, count = free_tracks(layer, rule, tracks, shapes, units)
        free_lef, _ = free_tracks(layer, rule, tracks, layer_blockage(abstract, layer), units)
        log.append(f"tracks {layer}: {free_layout} of {count} free across the layout, {free_lef} open in the LEF")
        if free_lef < free_layout:
            faults.append(f"LEF closes {free_layout - free_lef} of the {free_layout} {layer} tracks that the layout leaves free")
        figures.append(f"{layer} {free_lef} of {count} tracks open ({free_layout} free in the layout)")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="the abstract")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed layout")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", action="append", default=[], help="LEF of the cells and macros placed in the DEF")
    parser.add_argument("--design", default="hondara_mtx")
    parser.add_argument("--open-layers", nargs="*", default=["M6", "M7"],
                        help="layers on which the level above routes over the block")
    parser.add_argument("--symmetry", nargs="*", default=["X", "Y"], help="SYMMETRY that the LEF must allow")
    parser.add_argument("--results", required=True)
    args = parser.parse_args()

    units = 1000
    try:
        routing, rules, tech_vias = read_tech(args.tech_lef, units)
        default_width = {layer: int(round(rules[layer]["width"] * units)) for layer in routing}
        masters = read_masters(args.cell_lef, units)
        abstract = read_abstract(args.lef, args.design, units)
        layout = read_def(args.def_file, units, tech_vias, default_width, masters)
        faults, log = [], []
        compare_outline(abstract, layout, args.symmetry, units, faults, log)
        compare_pins(abstract, layout, units, faults, log)
        ends = compare_supply(abstract, layout, units, faults, log)
        covered = compare_obstructions(abstract, layout, routing, units, faults, log)
        tracks = compare_tracks(abstract, layout, rules, args.open_layers, units, faults, log)
    except (OSError, ReadError, RuleError, ValueError, KeyError, IndexError) as error:
        figure = str(error) if isinstance(error, (OSError, ReadError, RuleError)) else f"{type(error).__name__}: {error}"
        return result.record(args.results, NAME, False, figure)

    for line in log:
        print(line)
    for fault in faults:
        print(f"fault: {fault}")
    x0, y0, x1, y1 = layout["die"]
    summary = (f"{(x1 - x0) / units:.2f} x {(y1 - y0) / units:.2f} um, {len(layout['pins'])} pins, "
               f"{ends} supply strap ends, obstructions cover {len(covered)} layers; " + ", ".join(tracks))
    if faults:
        shown = "; ".join(faults[:4]) + (f"; {len(faults) - 4} more" if len(faults) > 4 else "")
        return result.record(args.results, NAME, False, f"{shown}; {summary}")
    return result.record(args.results, NAME, True, summary)


if __name__ == "__main__":
    sys.exit(main())
