#!/usr/bin/env python3
import argparse
import math
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "checks"))
import spare_cells  # noqa: E402


def worst_removal(units, components, macros, spares):
    """The group whose removal leaves the largest distance, and that distance."""
    places = spare_cells.group_places(units, components, macros, spares)
    largest = {group: 0.0 for group in places}
    for _, (x, y) in spare_cells.measured_cells(units, components, macros):
        nearest = sorted((math.hypot(x - gx, y - gy), group) for group, (gx, gy) in places.items())
        first, second = nearest[0], nearest[1]
        # only the nearest group's removal moves this cell, to its second-nearest group
        largest[first[1]] = max(largest[first[1]], second[0])
        for _, group in nearest[1:]:
            largest[group] = max(largest[group], first[0])
    group = max(sorted(largest), key=lambda item: largest[item])
    return group, largest[group]


def rewrite_section(text, name, edit):
    match = re.search(rf"^{name}\s+(\d+)\s*;\n(.*?)^END {name}\s*$", text, re.M | re.S)
    statements = re.findall(r"^[ \t]*-\s.*?;[ \t]*\n", match.group(2), re.M | re.S)
    if len(statements) != int(match.group(1)):
        sys.exit(f"{name} gives {match.group(1)} statements, but {len(statements)} were read")
    kept = []
    for statement in statements:
        statement = edit(statement)
        if statement is not None:
            kept.append(statement)
    return text[:match.start()] + f"{name} {len(kept)} ;\n" + "".join(kept) + text[match.end(2):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, type=pathlib.Path)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    macros = {}
    for path in args.lef:
        spare_cells.read_lef(path, macros)
    units, components, nets = spare_cells.read_def(args.def_file)
    missing = sorted({component.cell for component in components.values() if component.cell not in macros})
    if missing:
        sys.exit(f"{args.def_file}: cells in no LEF: {', '.join(missing[:5])}")
    spares, ties, _ = spare_cells.spares_of(components, macros)
    if len(spares) < 2:
        sys.exit(f"{args.def_file}: {len(spares)} spare groups, and at least two are needed to remove one")
    group, distance = worst_removal(units, components, macros, spares)

    removed = set(spares[group]) | set(ties[group])
    tie_nets = {net for net, pins in nets.items()
                if spare_cells.TIE_NET.match(net) and spare_cells.TIE_NET.match(net).group(1) == group}
    tie_nets |= {components[name].pins[pin] for name in ties[group] for pin in components[name].pins}
    pair = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

    def component(statement):
        name = re.match(r"\s*-\s+(\S+)", statement).group(1)
        return None if name in removed else statement

    def net(statement):
        head = re.match(r"(\s*-\s+(\S+))([^;+]*)", statement)
        if head.group(2) in tie_nets:
            return None
        pins = pair.sub(lambda match: "" if match.group(1) in removed else match.group(0), head.group(3))
        if pins == head.group(3):
            return statement
        if not pair.search(pins):
            return None
        return head.group(1) + re.sub(r"[ \t]{2,}", " ", pins) + statement[head.end():]

    text = args.def_file.read_text()
    text = rewrite_section(text, "COMPONENTS", component)
    text = rewrite_section(text, "NETS", net)
    heading = (f"# written by tests/cases/checks/{pathlib.Path(__file__).name} from {args.def_file}: "
               f"spare group {group} removed\n")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(heading + text)
    print(f"{args.out}: group {group} removed ({len(spares[group])} spares, tie cells {len(ties[group])}, "
          f"tie nets {len(tie_nets)}); largest distance left {distance:.1f} um")


if __name__ == "__main__":
    main()
