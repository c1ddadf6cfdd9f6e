#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import glob
import math
import os
import re
import struct
import sys
import zlib

import klayout.db as db
import numpy as np

Macro = collections.namedtuple("Macro", "width height outputs block")
NO_MACRO = Macro(0.0, 0.0, set(), False)

SRAM_LABELS = [(r"g_bank\[(\d+)\]", "bank {}"), (r"u_log\.g_ram\[(\d+)\]", "log {}")]
PIN_GROUPS = [
    ("stim", ["stim_*"]),
    ("obs", ["obs_*"]),
    ("log", ["log_*"]),
    ("clk_trace", ["clk_trace"]),
    ("clk_core", ["clk_core"]),
    ("resets, scan", ["*_rst_n", "scan_*"]),
]
FILL_CELLS = ["FILLER*", "DECAP*", "TAPCELL*"]
TRUNK_SINKS = 64

STRAP_COLOURS = ["#2f6fd0", "#17a05d", "#e0561b"]
STRAP_ALPHA = [0.45, 0.7, 0.8]
CLOCK_COLOURS = {"clk_core": "#d62f6b", "clk_trace": "#1f7fd0"}
INK = "#202020"
SRAM_FILL = "#f2e2b0"
SRAM_EDGE = "#7a5a12"
PIN_COLOUR = "#b0187c"
SIGNAL_GREY = "#606060"
SPARE_COLOUR = "#f0b400"
USED_COLOUR = "#d00000"
SPARE = re.compile(r"^spare_g(\d+)_(?!tie)")

WIRE = re.compile(r"(?:ROUTED|NEW) (M\d+)(?: TAPER| TAPERRULE \S+)?((?: \( [^)]*\))+)")
POINT = re.compile(r"\( (\S+) (\S+)(?: \S+)? \)")
STRIPE = re.compile(r"(M\d+) (\d+) \+ SHAPE (\w+) \( (\S+) (\S+)(?: \S+)? \) \( (\S+) (\S+)")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", re.M)


def colour(code):
    return np.array([int(code[i:i + 2], 16) for i in (1, 3, 5)], dtype=float) / 255.0


def unescape(name):
    return name.replace("\\", "")


# library

def read_lefs(platform):
    macros = {}
    widths = {}
    for path in sorted(glob.glob(os.path.join(platform, "lef", "*.lef"))):
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1\s", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            outputs = set(re.findall(r"PIN (\S+)\s+DIRECTION OUTPUT", body))
            block = re.search(r"CLASS BLOCK", body) is not None
            macros[match.group(1)] = Macro(float(size.group(1)), float(size.group(2)), outputs, block)
        for match in re.finditer(r"^LAYER (\S+)(.*?)^END \1\s", text, re.M | re.S):
            body = match.group(2)
            width = re.search(r"^\s*WIDTH ([\d.]+) ;", body, re.M)
            if "TYPE ROUTING" in body and width:
                widths[match.group(1)] = float(width.group(1))
    return macros, widths


# routed DEF

def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|SPECIALNETS|NETS) \d+ ;\n(.*?)^END \1\s", text, re.M | re.S):
        found[match.group(1)] = match.group(2)
    return found


def segments(statement, default_width, scale):
    boxes = []
    for layer, points in WIRE.findall(statement):
        coordinates = POINT.findall(points)
        if len(coordinates) < 2:
            continue
        half = int(default_width[layer] * scale / 2)
        x, y = int(coordinates[0][0]), int(coordinates[0][1])
        for next_x, next_y in coordinates[1:]:
            x2 = x if next_x == "*" else int(next_x)
            y2 = y if next_y == "*" else int(next_y)
            boxes.append((layer, min(x, x2) - half, min(y, y2) - half, max(x, x2) + half, max(y, y2) + half))
            x, y = x2, y2
    return boxes


def read_def(path, widths):
    text = open(path).read()
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    parts = sections(text)

    components = {}
    for name, macro, x, y, orient in COMPONENT.findall(parts["COMPONENTS"]):
        components[unescape(name)] = (macro, int(x), int(y), orient)

    pins = {}
    for statement in parts["PINS"].split(";")[:-1]:
        name = statement.split()[1]
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", statement)
        if place:
            pins[name] = (int(place.group(1)), int(place.group(2)))

    straps = []
    for layer, width, shape, x1, y1, x2, y2 in STRIPE.findall(parts["SPECIALNETS"]):
        if shape != "STRIPE":
            continue
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        half = int(width) // 2
        x1, y1, x2, y2 = int(x1), int(y1), int(x2), int(y2)
        straps.append((layer, min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))

    nets = {}
    for statement in re.split(r";\s*\n", parts["NETS"])[:-1]:
        head, _, rest = statement.partition(" + ")
        name = head.split()[1]
        use = re.search(r"\+ USE (\w+)", statement)
        connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        nets[name] = (use.group(1) if use else "SIGNAL", connections, segments(rest, widths, scale))
    return {"scale": scale, "die": die, "components": components, "pins": pins, "straps": straps, "nets": nets}


# picture

class Canvas:
    def __init__(self, die, width, margins):
        left, right, top, bottom = margins
        self.pixel = math.ceil((die[2] - die[0]) / (width - left - right))
        self.nx = width
        self.ny = top + bottom + math.ceil((die[3] - die[1]) / self.pixel)
        self.x0 = die[0] - left * self.pixel
        self.y0 = die[1] - bottom * self.pixel
        self.rgb = np.ones((self.ny, self.nx, 3))

    def coverage(self, region, window=None):
        left, bottom, columns, rows = window or (0, 0, self.nx, self.ny)
        origin = db.Point(self.x0 + left * self.pixel, self.y0 + bottom * self.pixel)
        area = np.array(region.rasterize(origin, db.Vector(self.pixel, self.pixel), columns, rows))
        return np.clip(area / self.pixel ** 2, 0.0, 1.0)[::-1]

    def paint(self, amount, code, alpha=1.0, window=None):
        left, bottom, columns, rows = window or (0, 0, self.nx, self.ny)
        top = self.ny - bottom - rows
        part = self.rgb[top:top + rows, left:left + columns]
        weight = (amount * alpha)[..., None]
        part[...] = part * (1.0 - weight) + colour(code) * weight

    def fill(self, region, code, alpha=1.0):
        # rasterize only the pixels under the shapes
        box = region.bbox()
        left = max(0, (box.left - self.x0) // self.pixel)
        bottom = max(0, (box.bottom - self.y0) // self.pixel)
        right = min(self.nx, -(-(box.right - self.x0) // self.pixel))
        top = min(self.ny, -(-(box.top - self.y0) // self.pixel))
        if right <= left or top <= bottom:
            return
        window = (left, bottom, right - left, top - bottom)
        self.paint(self.coverage(region, window), code, alpha, window)

    def um(self, pixels):
        return int(round(pixels * self.pixel))

    def text(self, string, x, y, size, code=INK, anchor="centre", halo=None):
        generator = db.TextGenerator.default_generator()
        glyphs = generator.text(string, 0.001, self.um(size) / 1000.0 / generator.dheight())
        box = glyphs.bbox()
        dx = {"left": x - box.left, "right": x - box.right, "centre": x - box.center().x}[anchor]
        glyphs.move(dx, y - box.center().y)
        if halo:
            pad = self.um(size * 0.3)
            self.fill(db.Region(glyphs.bbox().enlarged(pad, pad)), halo, 0.85)
        self.fill(glyphs, code)

    def save(self, path):
        pixels = (np.clip(self.rgb, 0.0, 1.0) * 255 + 0.5).astype(np.uint8)
        raw = b"".join(b"\x00" + row.tobytes() for row in pixels)

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        header = struct.pack(">IIBBBBB", self.nx, self.ny, 8, 2, 0, 0, 0)
        with open(path, "wb") as png:
            png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header))
            png.write(chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def region(boxes):
    shapes = db.Region()
    for box in boxes:
        shapes.insert(db.Box(*box))
    return shapes


def line(canvas, box, thickness):
    # lines thinner than a pixel would fade out in the rasterized picture
    left, bottom, right, top = box
    least = canvas.um(thickness)
    if right - left < least:
        middle = (left + right) // 2
        left, right = middle - least // 2, middle + least // 2
    if top - bottom < least:
        middle = (bottom + top) // 2
        bottom, top = middle - least // 2, middle + least // 2
    return db.Box(left, bottom, right, top)


def instance_box(macros, scale, macro, x, y, orient):
    width, height = macros[macro].width * scale, macros[macro].height * scale
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + int(round(width)), y + int(round(height)))


def srams(design, macros):
    found = []
    for name, (macro, x, y, orient) in sorted(design["components"].items()):
        if not macros.get(macro, NO_MACRO).block:
            continue
        label = name
        for pattern, short in SRAM_LABELS:
            match = re.search(pattern, name)
            if match:
                label = short.format(match.group(1))
        found.append((label, instance_box(macros, design["scale"], macro, x, y, orient)))
    return found


def pin_groups(design):
    left, bottom, right, top = design["die"]
    groups = []
    for label, patterns in PIN_GROUPS:
        points = [xy for name, xy in design["pins"].items() if any(fnmatch.fnmatchcase(name, p) for p in patterns)]
        if not points:
            continue
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        middle = (sum(xs) / len(xs), sum(ys) / len(ys))
        distance = {"west": middle[0] - left, "east": right - middle[0],
                    "south": middle[1] - bottom, "north": top - middle[1]}
        groups.append((label, min(distance, key=distance.get), min(xs), min(ys), max(xs), max(ys)))
    return groups


def frame(groups, width):
    size = max(11, round(width / 64))
    gap = size // 2
    west = [len(label) for label, edge, *_ in groups if edge == "west"] or [0]
    east = [len(label) for label, edge, *_ in groups if edge == "east"] or [0]
    margins = (
        gap * 4 + int(max(west) * 0.75 * size),
        gap * 4 + int(max(east) * 0.75 * size),
        gap * 3 + size,
        gap * 6 + size * 2,
    )
    return size, gap, margins


def draw_pins(canvas, design, groups, size, gap):
    left, bottom, right, top = design["die"]
    depth = canvas.um(gap * 1.2)
    least = canvas.um(6)
    for label, edge, x1, y1, x2, y2 in groups:
        if edge in ("west", "east"):
            if y2 - y1 < least:
                y1, y2 = (y1 + y2 - least) // 2, (y1 + y2 + least) // 2
            x = left if edge == "west" else right
            outward = -1 if edge == "west" else 1
            mark = db.Box(x, y1, x + outward * depth, y2)
            anchor = "right" if edge == "west" else "left"
            canvas.text(label, x + outward * (depth + canvas.um(gap)), (y1 + y2) // 2, size, anchor=anchor)
        else:
            if x2 - x1 < least:
                x1, x2 = (x1 + x2 - least) // 2, (x1 + x2 + least) // 2
            y = bottom if edge == "south" else top
            outward = -1 if edge == "south" else 1
            mark = db.Box(x1, y, x2, y + outward * depth)
            canvas.text(label, (x1 + x2) // 2, y + outward * (depth + canvas.um(gap) + canvas.um(size) // 2), size)
        canvas.fill(db.Region(mark), PIN_COLOUR)


def draw_srams(canvas, found, size, fill_alpha, label_colour=INK):
    edge = canvas.um(1.5)
    for label, box in found:
        outline = db.Region(db.Box(*box))
        canvas.fill(outline, SRAM_FILL, fill_alpha)
        canvas.fill(outline - outline.sized(-edge), SRAM_EDGE)

    # labels shrink to the narrowest SRAM
    narrowest = min(box[2] - box[0] for _, box in found)
    longest = max(len(label) for label, _ in found)
    size = min(size, narrowest / canvas.pixel * 0.8 / (0.75 * longest))
    for label, box in found:
        centre = db.Box(*box).center()
        canvas.text(label, centre.x, centre.y, size, label_colour, halo="#ffffff")


def draw_outline(canvas, die):
    outline = db.Region(db.Box(*die))
    width = canvas.um(2)
    canvas.fill(outline.sized(width) - outline, INK)


def draw_footer(canvas, design, size, gap, keys):
    left, bottom, right, top = design["die"]
    scale = design["scale"]
    row = bottom - canvas.um(gap * 4 + size * 1.5)

    # legend width, from the east edge
    swatch = canvas.um(size)
    legend = sum(canvas.um(size * 0.75 * len(label) + gap) + swatch + canvas.um(gap * 2) for label, _ in keys)

    # scale bar, above the die where the legend needs the whole row
    length = 20 * scale
    bar = canvas.um(size * 0.35)
    bar_row = row
    if legend > right - left - length - canvas.um(size * 0.75 * 5 + gap * 3):
        bar_row = top + canvas.um(gap * 1.5 + size / 2)
    canvas.fill(db.Region(db.Box(left, bar_row - bar // 2, left + length, bar_row + bar // 2)), INK)
    canvas.text("20 um", left + length + canvas.um(gap), bar_row, size, anchor="left")

    # legend
    x = right
    for label, code in reversed(keys):
        canvas.text(label, x, row, size, anchor="right")
        x -= canvas.um(size * 0.75 * len(label) + gap)
        canvas.fill(db.Region(db.Box(x - swatch, row - swatch // 2, x, row + swatch // 2)), code)
        x -= swatch + canvas.um(gap * 2)

    # die size above the north-east corner
    die_text = "die {:.2f} x {:.2f} um".format((right - left) / scale, (top - bottom) / scale)
    canvas.text(die_text, right, top + canvas.um(gap * 1.5 + size / 2), size, anchor="right")


def blur(values, radius):
    kernel = np.ones(2 * radius + 1) / (2 * radius + 1)
    values = np.apply_along_axis(lambda v: np.convolve(v, kernel, mode="same"), 0, values)
    return np.apply_along_axis(lambda v: np.convolve(v, kernel, mode="same"), 1, values)


def plan_picture(design, macros, width, spares=False, used=False):
    groups = pin_groups(design)
    size, gap, margins = frame(groups, width)
    canvas = Canvas(design["die"], width, margins)

    # signal wiring as a faint density
    layers = {}
    for _, _, boxes in design["nets"].values():
        for layer, *box in boxes:
            layers.setdefault(layer, []).append(box)
    density = sum(canvas.coverage(region(boxes)) for boxes in layers.values())
    density = blur(density, 2)
    canvas.paint(np.clip(density / np.percentile(density[density > 0], 98), 0.0, 1.0), SIGNAL_GREY, 0.6)

    # power straps, one colour for each layer
    strap_layers = sorted({layer for layer, *_ in design["straps"]}, key=lambda name: int(name[1:]))
    keys = [("signals", SIGNAL_GREY)]
    for index, layer in enumerate(strap_layers[-len(STRAP_COLOURS):]):
        code = STRAP_COLOURS[index]
        boxes = [line(canvas, box, 1.0) for name, *box in design["straps"] if name == layer]
        canvas.fill(db.Region(boxes), code, STRAP_ALPHA[index])
        keys.append((layer + " straps", code))

    draw_srams(canvas, srams(design, macros), size, 0.75)
    if spares:
        draw_spares(canvas, design, macros)
        keys.append(("spares", SPARE_COLOUR))
    if used:
        draw_used_spares(canvas, design, macros)
        keys.append(("used", USED_COLOUR))
    draw_pins(canvas, design, groups, size, gap)
    draw_outline(canvas, design["die"])
    draw_footer(canvas, design, size, gap, keys)
    return canvas


# a square at the centre of each spare group
def draw_spares(canvas, design, macros):
    scale = design["scale"]
    centres = {}
    for name, (macro, x, y, orient) in design["components"].items():
        found = SPARE.match(name)
        if found:
            left, bottom, right, top = instance_box(macros, scale, macro, x, y, orient)
            centres.setdefault(found.group(1), []).append(((left + right) / 2, (bottom + top) / 2))
    if not centres:
        sys.exit("no spare cells in the layout")
    half = canvas.um(4)
    marks = []
    for points in centres.values():
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        marks.append(db.Box(int(x - half), int(y - half), int(x + half), int(y + half)))
    canvas.fill(db.Region(marks), INK)
    inner = [box.enlarged(-canvas.um(1.5), -canvas.um(1.5)) for box in marks]
    canvas.fill(db.Region(inner), SPARE_COLOUR)


# a ring around each spare whose output drives a load
def draw_used_spares(canvas, design, macros):
    scale = design["scale"]
    driving = set()
    for _, connections, _ in design["nets"].values():
        if len(connections) < 2:
            continue
        for inst, pin in connections:
            macro = design["components"].get(inst, ("",))[0]
            if SPARE.match(inst) and pin in macros.get(macro, NO_MACRO).outputs:
                driving.add(inst)
    if not driving:
        sys.exit("no used spare in the layout")
    half = canvas.um(3)
    marks = []
    for name in sorted(driving):
        macro, x, y, orient = design["components"][name]
        left, bottom, right, top = instance_box(macros, scale, macro, x, y, orient)
        x, y = (left + right) / 2, (bottom + top) / 2
        marks.append(db.Box(int(x - half), int(y - half), int(x + half), int(y + half)))
    outer = db.Region(marks)
    inner = db.Region([box.enlarged(-canvas.um(1.2), -canvas.um(1.2)) for box in marks])
    canvas.fill(outer - inner, USED_COLOUR)


def clock_tree(design, macros):
    clock_nets = {name: net for name, net in design["nets"].items() if net[0] == "CLOCK"}
    driver = {}
    for name, (_, connections, _) in clock_nets.items():
        for inst, pin in connections:
            macro = design["components"].get(inst, ("",))[0]
            if inst == "PIN":
                driver.setdefault(name, None)
            elif pin in macros.get(macro, NO_MACRO).outputs:
                driver[name] = inst
    driven = {inst: name for name, inst in driver.items() if inst}

    children = {name: [] for name in clock_nets}
    parent = {}
    sinks = {}
    for name, (_, connections, _) in clock_nets.items():
        loads = [inst for inst, _ in connections if inst != "PIN" and inst != driver.get(name)]
        children[name] = [driven[inst] for inst in loads if inst in driven]
        sinks[name] = len(loads) - len(children[name])
        for child in children[name]:
            parent[child] = name

    # domain and sinks below every net, down from each root
    domains = {}
    below = {}
    for root in [name for name in clock_nets if name not in parent]:
        order = [root]
        for name in order:
            domains[name] = root
            order.extend(children[name])
        for name in reversed(order):
            below[name] = sinks[name] + sum(below[child] for child in children[name])
    return clock_nets, driver, domains, below


def clock_picture(design, macros, width):
    groups = [group for group in pin_groups(design) if group[0].startswith("clk")]
    size, gap, margins = frame(groups, width)
    canvas = Canvas(design["die"], width, margins)

    # placement density of the logic cells
    scale = design["scale"]
    cells = []
    for macro, x, y, orient in design["components"].values():
        if macro in macros and not macros[macro].block and not any(fnmatch.fnmatchcase(macro, p) for p in FILL_CELLS):
            cells.append(instance_box(macros, scale, macro, x, y, orient))
    placement = blur(canvas.coverage(region(cells)), 1)
    canvas.paint(placement, "#9a9a9a", 0.55)

    found = srams(design, macros)
    draw_srams(canvas, found, size * 0.85, 0.6, "#5a5a5a")

    # nets above many sinks strong, the rest of the tree faint
    clock_nets, driver, domains, below = clock_tree(design, macros)
    trunk = {name for name in clock_nets if below[name] >= TRUNK_SINKS}
    keys = [("cells", "#c6c6c6")]
    for root in sorted(set(domains.values())):
        code = CLOCK_COLOURS.get(root, "#404040")
        leaves = [line(canvas, box, 1.0) for name, net in clock_nets.items()
                  if domains[name] == root and name not in trunk for _, *box in net[2]]
        canvas.fill(db.Region(leaves), code, 0.4)
        keys.append((root, code))
    for root in sorted(set(domains.values())):
        code = CLOCK_COLOURS.get(root, "#404040")
        nets = [name for name in trunk if domains[name] == root]
        wires = [line(canvas, box, 2.2) for name in nets for _, *box in clock_nets[name][2]]
        canvas.fill(db.Region(wires), code)
        mark = canvas.um(1.5)
        marks = [db.Box(*instance_box(macros, scale, *design["components"][driver[name]])).enlarged(mark, mark)
                 for name in nets if driver[name]]
        canvas.fill(db.Region(marks), INK)
    keys.append(("buffer or gate", INK))

    draw_pins(canvas, design, groups, size, gap)
    draw_outline(canvas, design["die"])
    draw_footer(canvas, design, size, gap, keys)
    return canvas


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("png", metavar="PNG")
    parser.add_argument("--platform", required=True, help="platform folder with lef/")
    parser.add_argument("--width", type=int, default=900, help="picture width in pixels")
    parser.add_argument("--clock", action="store_true", help="draw the clock tree over the placement")
    parser.add_argument("--spares", action="store_true", help="mark the spare groups on the plan")
    parser.add_argument("--used-spares", action="store_true", help="ring the spares whose outputs drive a load")
    args = parser.parse_args()

    macros, widths = read_lefs(args.platform)
    design = read_def(args.def_file, widths)
    canvas = clock_picture(design, macros, args.width) if args.clock else plan_picture(design, macros, args.width, args.spares, args.used_spares)
    canvas.save(args.png)


if __name__ == "__main__":
    main()
