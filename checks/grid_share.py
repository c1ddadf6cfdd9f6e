#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import result  # noqa: E402

NAME = "grid_share"
LIMITS_PCT = {"M7": 20.0, "M6": 10.0}


class ReadError(Exception):
    pass


def read_lef_layers(path, names):
    """Direction, minimum width and the spacing table of each routing layer, in um."""
    text = pathlib.Path(path).read_text()
    layers = {}
    for name in names:
        match = re.search(rf"^LAYER {name}\s*$(.*?)^END {name}\s*$", text, re.M | re.S)
        if not match:
            raise ReadError(f"{path}: no layer {name}")
        body = match.group(1)
        direction = re.search(r"DIRECTION\s+(HORIZONTAL|VERTICAL)", body)
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        if not direction or not width:
            raise ReadError(f"{path}: layer {name} has no direction or width")
        table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH\s+[\d.]+(.*?);", body, re.S)
        if table:
            rows = [(float(low), float(space)) for low, space in re.findall(r"WIDTH\s+([\d.]+)\s+([\d.]+)", table.group(1))]
        else:
            spacing = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
            if not spacing:
                raise ReadError(f"{path}: layer {name} has no spacing")
            rows = [(0.0, float(spacing.group(1)))]
        layers[name] = {"vertical": direction.group(1) == "VERTICAL", "width": float(width.group(1)), "spacing": rows}
    return layers


def spacing_for(rows, width):
    """Spacing that a wire of this width needs: the row of the widest width below it."""
    space = rows[0][1]
    for low, value in rows:
        if width > low:
            space = value
    return space


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}\s*$", text, re.M | re.S)
    return match.group(1) if match else ""


def read_def(path, names):
    text = pathlib.Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not units or not die:
        raise ReadError(f"{path}: no units or rectangular die area")
    tracks = {name: {} for name in names}
    for axis, start, count, step, layers in re.findall(
            r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+([^;]+);", text, re.M):
        for layer in layers.split():
            if layer in tracks:
                tracks[layer][axis] = [int(start) + index * int(step) for index in range(int(count))]
    straps = {name: [] for name in names}
    for net in re.split(r"^\s*-\s+", section(text, "SPECIALNETS"), flags=re.M)[1:]:
        use = re.search(r"\+\s*USE\s+(\w+)", net)
        if not use or use.group(1) not in ("POWER", "GROUND"):
            continue
        straps_of_net(net, names, straps)
    return int(units.group(1)), tuple(int(value) for value in die.groups()), tracks, straps


def straps_of_net(net, names, straps):
    """Rectangles on the named layers from the net's paths and rectangles."""
    net = re.sub(r"#[^\n]*", "", net)
    if "POLYGON" in net:
        raise ReadError("polygons in special wiring are not read")
    for layer, x0, y0, x1, y1 in re.findall(
            r"\+\s*RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", net):
        if layer in names:
            straps[layer].append((min(int(x0), int(x1)), min(int(y0), int(y1)), max(int(x0), int(x1)), max(int(y0), int(y1))))
    for wiring in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\b|\bNEW\b", net)[1:]:
        wiring = re.sub(r"\+\s*RECT.*", "", wiring, flags=re.S)
        head = re.match(r"\s*(\S+)\s+(\d+)", wiring)
        if not head or head.group(1) not in names:
            continue
        layer, width = head.group(1), int(head.group(2))
        points = []
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\d+)?\s*\)", wiring):
            last = points[-1] if points else None
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            points.append((x, y))
        half = width // 2
        for (ax, ay), (bx, by) in zip(points, points[1:]):
            if ax == bx:
                straps[layer].append((ax - half, min(ay, by), ax + half, max(ay, by)))
            elif ay == by:
                straps[layer].append((min(ax, bx), ay - half, max(ax, bx), ay + half))
            else:
                raise ReadError(f"diagonal special wire on {layer}")


def share(layer, rule, units, die, tracks, straps):
    """Fraction of the layer's track length, within the die, that straps block."""
    axis = "X" if rule["vertical"] else "Y"
    positions = tracks[layer].get(axis)
    if not positions:
        raise ReadError(f"no {axis} tracks on {layer}")
    x0, y0, x1, y1 = die
    along_low, along_high = (y0, y1) if rule["vertical"] else (x0, x1)
    half_wire = rule["width"] * units / 2
    total = 0.0
    blocked = 0.0
    for position in positions:
        intervals = []
        for sx0, sy0, sx1, sy1 in straps[layer]:
            across_low, across_high = (sx0, sx1) if rule["vertical"] else (sy0, sy1)
            low, high = (sy0, sy1) if rule["vertical"] else (sx0, sx1)
            space = spacing_for(rule["spacing"], (across_high - across_low) / units) * units
            # a minimum-width wire on this track would come closer than the spacing
            if position + half_wire > across_low - space and position - half_wire < across_high + space:
                intervals.append((max(low - space, along_low), min(high + space, along_high)))
        covered = 0.0
        end = along_low
        for low, high in sorted(intervals):
            if high <= end:
                continue
            covered += high - max(low, end)
            end = high
        blocked += covered
        total += along_high - along_low
    return 100.0 * blocked / total, len(positions)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--results", required=True)
    args = parser.parse_args()

    names = list(LIMITS_PCT)
    try:
        rules = read_lef_layers(args.tech_lef, names)
        units, die, tracks, straps = read_def(args.def_file, names)
        figures = {}
        for layer in names:
            if not straps[layer]:
                raise ReadError(f"no supply straps on {layer}")
            figures[layer] = share(layer, rules[layer], units, die, tracks, straps)
    except (OSError, ReadError, ValueError) as error:
        return result.record(args.results, NAME, False, str(error))

    passed = True
    parts = []
    for layer in names:
        value, count = figures[layer]
        print(f"{layer}: {len(straps[layer])} strap shapes block {value:.1f}% of {count} tracks (limit {LIMITS_PCT[layer]:.0f}%)")
        passed &= value <= LIMITS_PCT[layer]
        parts.append(f"{layer} {value:.1f}% (limit {LIMITS_PCT[layer]:.0f}%)")
    return result.record(args.results, NAME, passed, ", ".join(parts))


if __name__ == "__main__":
    sys.exit(main())
