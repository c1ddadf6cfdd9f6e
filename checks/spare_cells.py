#!/usr/bin/env python3
import argparse
import math
import pathlib
import re
import sys
from collections import Counter, defaultdict
from dataclasses import dataclass, field

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import result  # noqa: E402

NAME = "spare_cells"
LIMIT_UM = 25.0
SPARE = re.compile(r"^spare_g(\d{2,})_([a-z]+)(\d+)$")
TIE = re.compile(r"^spare_g(\d{2,})_tie(\d+)$")
TIE_NET = re.compile(r"^spare_g(\d{2,})_low(\d+)$")
KINDS = ("flop", "and", "or", "ao", "oa", "aoi", "inv", "buf", "nand", "nor", "xor", "mux")
# AO22 is the multiplexer's cell, so it is matched ahead of the other AO cells
FAMILIES = (
    ("flop", re.compile(r"^(SDF|DFF)")),
    ("mux", re.compile(r"^AO22x")),
    ("nand", re.compile(r"^NAND\d")),
    ("nor", re.compile(r"^NOR\d")),
    ("xor", re.compile(r"^X(N)?OR\d")),
    ("and", re.compile(r"^AND\d")),
    ("or", re.compile(r"^OR\d")),
    ("ao", re.compile(r"^AO\d")),
    ("oa", re.compile(r"^OA\d")),
    ("aoi", re.compile(r"^AOI\d")),
    ("inv", re.compile(r"^INV")),
    ("buf", re.compile(r"^BUF")),
)
LVT = re.compile(r"_ASAP7_75t_L$")
TIE_LOW = re.compile(r"^TIELO")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
# core cells without a logic function
PHYSICAL_CLASSES = ("WELLTAP", "SPACER", "ANTENNACELL")
FLOP_PINS = {"SI": "in a scan chain", "SE": "on the scan enable", "CLK": "on a clock"}
ROTATED = ("E", "W", "FE", "FW")
SHOWN_ERRORS = 50


@dataclass
class Macro:
    name: str
    kind: str = None
    subclass: str = None
    width: float = None
    height: float = None
    pins: dict = field(default_factory=dict)


@dataclass
class Component:
    name: str
    cell: str
    status: str = None
    x: int = 0
    y: int = 0
    orient: str = "N"
    pins: dict = field(default_factory=dict)


def read_lef(path, macros):
    macro = pin = None
    properties = False
    with open(path) as handle:
        for line in handle:
            words = line.split("#", 1)[0].replace(";", " ").split()
            if not words:
                continue
            if properties or words[0] == "PROPERTYDEFINITIONS":
                properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                continue
            if macro is None:
                if words[0] == "MACRO" and len(words) > 1:
                    macro = Macro(words[1])
                continue
            if words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                elif words[1] == macro.name:
                    macros[macro.name] = macro
                    macro = None
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
            elif pin is not None:
                if words[0] == "DIRECTION" and len(words) > 1:
                    macro.pins[pin] = words[1]
            elif words[0] == "CLASS" and len(words) > 1:
                macro.kind = words[1]
                macro.subclass = words[2] if len(words) > 2 else None
            elif words[0] == "SIZE" and len(words) > 3 and words[2] == "BY":
                macro.width, macro.height = float(words[1]), float(words[3])
    if macro is not None:
        raise ValueError(f"MACRO {macro.name} has no END")


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}\s*$", text, re.M | re.S)
    if not match:
        raise ValueError(f"no {name} section")
    return match.group(1)


def read_def(path):
    """Units, components with their places and pins, and each net's pins."""
    text = pathlib.Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    if not units:
        raise ValueError("no UNITS DISTANCE MICRONS")
    components = {}
    for statement in section(text, "COMPONENTS").split(";"):
        head = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
        if not head:
            if statement.strip():
                raise ValueError(f"cannot read component '{statement.strip()[:40]}'")
            continue
        component = Component(head.group(1), head.group(2))
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        if place:
            component.status = place.group(1)
            component.x, component.y = int(place.group(2)), int(place.group(3))
            component.orient = place.group(4)
        components[component.name] = component
    nets = {}
    for head in re.finditer(r"^\s*-\s+(\S+)([^;+]*)", section(text, "NETS"), re.M):
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.group(2))
        nets[head.group(1)] = pins
        for owner, pin in pins:
            if owner in components:
                components[owner].pins[pin] = head.group(1)
            elif owner != "PIN":
                raise ValueError(f"net {head.group(1)} names component {owner}, which is not in COMPONENTS")
    return int(units.group(1)), components, nets


def centre(component, macro, units):
    width, height = macro.width, macro.height
    if component.orient in ROTATED:
        width, height = height, width
    return component.x / units + width / 2, component.y / units + height / 2


def family(cell):
    for kind, pattern in FAMILIES:
        if pattern.match(cell):
            return kind
    return None


def spares_of(components, macros):
    """Spare cells and their tie cells by group, and the faults in their names and cells."""
    spares = defaultdict(list)
    ties = defaultdict(list)
    errors = []
    for name, component in components.items():
        tie = TIE.match(name)
        spare = SPARE.match(name)
        if tie:
            if not TIE_LOW.match(component.cell):
                errors.append(f"{name} is a {component.cell}, not a tie-low cell")
            ties[tie.group(1)].append(name)
        elif spare:
            group, kind = spare.group(1), spare.group(2)
            found = family(component.cell)
            if kind not in KINDS:
                errors.append(f"{name}: {kind} is no spare kind")
            elif found != kind:
                errors.append(f"{name} is a {component.cell}, " + (f"an {found} cell" if found else "of no spare kind"))
            elif not LVT.search(component.cell):
                errors.append(f"{name} is a {component.cell}, not an LVT cell")
            spares[group].append(name)
        elif name.startswith("spare_"):
            errors.append(f"{name}: name of neither a spare (spare_g<NN>_<kind><i>) nor its tie cell")
    return spares, ties, errors


def is_used(name, component, macro, nets):
    """A spare whose output drives a load has been taken into the logic."""
    for pin, direction in macro.pins.items():
        net = component.pins.get(pin)
        if direction == "OUTPUT" and net is not None:
            if any((owner, bit) != (name, pin) for owner, bit in nets[net]):
                return True
    return False


def connection_errors(name, group, component, macro, components, macros, nets):
    """Every input on a tie net of its own group, every output open."""
    errors = []
    is_flop = family(component.cell) == "flop"
    for pin, direction in sorted(macro.pins.items()):
        net = component.pins.get(pin)
        if direction == "INPUT":
            if net is None:
                errors.append(f"{name}: input {pin} is open")
                continue
            drivers = [owner for owner, bit in nets[net] if owner != "PIN"
                       and macros[components[owner].cell].pins.get(bit) == "OUTPUT"]
            tie = TIE.match(drivers[0]) if len(drivers) == 1 else None
            tie_net = TIE_NET.match(net)
            if tie and tie.group(1) == group and tie_net and tie_net.group(1) == group:
                continue
            if is_flop and pin in FLOP_PINS:
                errors.append(f"spare flip-flop {name} is {FLOP_PINS[pin]} ({pin} on net {net})")
            else:
                errors.append(f"{name}: input {pin} on net {net}, which is not a tie net of group {group}")
        elif direction == "OUTPUT" and net is not None:
            others = [f"{owner}/{bit}" for owner, bit in nets[net] if (owner, bit) != (name, pin)]
            if others:
                more = f" and {len(others) - 3} more" if len(others) > 3 else ""
                errors.append(f"{name}: output {pin} drives {', '.join(others[:3])}{more} on net {net}")
    return errors


def percentile(values, share):
    """Nearest-rank percentile of sorted values."""
    return values[max(0, math.ceil(share / 100 * len(values)) - 1)]


def histogram(values, step=5.0):
    counts = Counter(int(value // step) for value in values)
    widest = max(counts.values())
    for bin_ in range(max(counts) + 1):
        bar = "#" * (round(50 * counts[bin_] / widest) if counts[bin_] else 0)
        print(f"  {bin_ * step:5.1f} to {(bin_ + 1) * step:5.1f} um {counts[bin_]:7d}  {bar}")


def group_places(units, components, macros, spares):
    """Centroid of each group's spare cells, um."""
    places = {}
    for group, names in spares.items():
        points = [centre(components[name], macros[components[name].cell], units) for name in names]
        places[group] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    return places


def measured_cells(units, components, macros):
    """Centre of every placed standard cell that is neither physical nor a spare or its tie cell."""
    for name, component in components.items():
        macro = macros[component.cell]
        if macro.kind != "CORE" or macro.subclass in PHYSICAL_CLASSES or PHYSICAL.match(component.cell):
            continue
        if SPARE.match(name) or TIE.match(name) or component.status is None:
            continue
        yield name, centre(component, macro, units)


def measure(units, components, macros, spares):
    """Group places, and each standard cell's distance to the nearest group."""
    places = group_places(units, components, macros, spares)
    distances = []
    for name, (x, y) in measured_cells(units, components, macros):
        group = min(places, key=lambda item: math.hypot(x - places[item][0], y - places[item][1]))
        distances.append((math.hypot(x - places[group][0], y - places[group][1]), name, group))
    return places, distances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--limit", type=float, default=LIMIT_UM, help="largest distance to a spare group, um")
    parser.add_argument("--results", required=True)
    args = parser.parse_args()

    macros = {}
    for path in args.lef:
        before = len(macros)
        try:
            read_lef(path, macros)
        except (OSError, ValueError) as error:
            return result.record(args.results, NAME, False, f"cannot read {path}: {error}")
        if len(macros) == before:
            return result.record(args.results, NAME, False, f"no MACRO in {path}")

    try:
        units, components, nets = read_def(args.def_file)
    except (OSError, ValueError) as error:
        return result.record(args.results, NAME, False, f"cannot read {args.def_file}: {error}")

    errors = []
    for name, component in components.items():
        macro = macros.get(component.cell)
        if macro is None:
            errors.append(f"{name}: cell {component.cell} is in no LEF")
        elif macro.width is None:
            errors.append(f"{component.cell} has no SIZE in the LEF")
        elif component.status is None and macro.kind == "CORE":
            errors.append(f"{name} is not placed")
        else:
            for pin in component.pins:
                if pin not in macro.pins:
                    errors.append(f"{name}: pin {pin} of {component.cell} is not in the LEF")
    if errors:
        for error in errors[:SHOWN_ERRORS]:
            print(f"error: {error}")
        more = f" (and {len(errors) - 1} more errors)" if len(errors) > 1 else ""
        return result.record(args.results, NAME, False, errors[0] + more)

    spares, ties, errors = spares_of(components, macros)
    total = sum(len(names) for names in spares.values())
    print(f"DEF {args.def_file}: {len(components)} components, {len(nets)} nets")
    if not total:
        for error in errors[:SHOWN_ERRORS]:
            print(f"error: {error}")
        return result.record(args.results, NAME, False, f"no spare (spare_g<NN>_<kind><i>) in {args.def_file}")
    # A used spare is logic now and no longer counts as a spare. One that
    # drives nothing must still be tied and open in full.
    used = []
    for group in sorted(spares):
        for name in sorted(spares[group]):
            component = components[name]
            if is_used(name, component, macros[component.cell], nets):
                used.append(name)
                continue
            errors += connection_errors(name, group, component, macros[component.cell], components, macros, nets)
    for name in used:
        group = SPARE.match(name).group(1)
        spares[group].remove(name)
        if not spares[group]:
            del spares[group]
    if used:
        print(f"used spares, no longer counted: {len(used)}: {', '.join(used)}")
    total = sum(len(names) for names in spares.values())
    for group in sorted(set(ties) - set(spares)):
        print(f"note: tie cells of group {group}, which has no spare: {', '.join(sorted(ties[group]))}")

    places, distances = measure(units, components, macros, spares)
    by_kind = Counter()
    print("groups: place of the centroid (um), spares by kind, tie cells")
    for group in sorted(spares, key=lambda item: (len(item), item)):
        kinds = Counter(SPARE.match(name).group(2) for name in spares[group])
        by_kind.update(kinds)
        x, y = places[group]
        listed = ", ".join(f"{kinds[kind]} {kind}" for kind in KINDS if kinds[kind])
        print(f"  g{group} ({x:8.2f}, {y:8.2f})  {len(spares[group]):3d} spares: {listed}; tie cells {len(ties[group])}")

    if distances:
        values = sorted(distance for distance, _, _ in distances)
        print(f"distance of {len(values)} standard cells to the nearest group centroid:")
        print("  " + ", ".join(f"p{share} {percentile(values, share):.1f} um" for share in (50, 90, 99)))
        histogram(values)
        worst = max(distances)
        cell = components[worst[1]].cell
        print(f"largest: {worst[0]:.2f} um, {worst[1]} ({cell}) to group {worst[2]}")
    else:
        errors.append("no placed standard cell to measure")

    if errors:
        for error in errors[:SHOWN_ERRORS]:
            print(f"error: {error}")
        if len(errors) > SHOWN_ERRORS:
            print(f"error: {len(errors) - SHOWN_ERRORS} more")
        more = f" (and {len(errors) - 1} more errors)" if len(errors) > 1 else ""
        return result.record(args.results, NAME, False, errors[0] + more)

    counts = ", ".join(f"{by_kind[kind]} {kind}" for kind in KINDS if by_kind[kind])
    largest = max(distances)[0]
    groups = f"{len(spares)} group" + ("s" if len(spares) > 1 else "")
    taken = f", {len(used)} used and not counted" if used else ""
    figure = (f"{total} spares in {groups} ({counts}){taken}; "
              f"largest distance {largest:.1f} um (limit {args.limit:g})")
    return result.record(args.results, NAME, largest <= args.limit, figure)


if __name__ == "__main__":
    sys.exit(main())
