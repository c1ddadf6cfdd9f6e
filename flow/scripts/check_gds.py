#!/usr/bin/env python3
"""Checks the merged GDS: no shape above the highest routing layer, and
supply pins only at the ends of the top straps on the north and south edges.

    check_gds.py GDS --top CELL --highest M7 --layer-map KLAYOUT.lyt

Exits 1 on any finding.
"""

import argparse
import re
import sys

import klayout.db as db


def layer_map(path):
    text = open(path).read()
    pairs = re.findall(r"'([A-Za-z0-9_.]+) : (\d+)/(\d+)'", text)
    return {name: (int(layer), int(datatype)) for name, layer, datatype in pairs}


def metal_index(name):
    match = re.fullmatch(r"([MV])(\d+)(\..*)?", name)
    if not match:
        return None
    index = int(match.group(2))
    # a via sits below the metal of the same number plus one
    return index + 1 if match.group(1) == "V" else index


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--highest", default="M7")
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--pin-length", type=float, default=1.0)
    args = parser.parse_args()

    names = layer_map(args.layer_map)
    highest = metal_index(args.highest)
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no cell {args.top} in {args.gds}")
    findings = []

    # layers above the stack
    by_number = {number: name for name, number in names.items()}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = by_number.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}")
        level = metal_index(name)
        if level is None or level <= highest:
            continue
        shapes = sum(1 for _ in top.begin_shapes_rec(index))
        if shapes:
            findings.append(f"{shapes} shapes on {name} ({info.layer}/{info.datatype})")

    # supply pins at the strap ends
    die = top.dbbox()
    pin_layer = layout.find_layer(*names[f"{args.highest}.PIN"])
    label_layer = layout.find_layer(*names[f"{args.highest}.LABEL"])
    pins = 0
    if pin_layer is not None:
        for shape in top.shapes(pin_layer).each():
            box = shape.dbbox()
            at_south = box.bottom <= die.bottom + 1e-3 and box.top <= die.bottom + args.pin_length + 1e-3
            at_north = box.top >= die.top - 1e-3 and box.bottom >= die.top - args.pin_length - 1e-3
            pins += 1
            if not (at_south or at_north):
                findings.append(f"{args.highest} pin at {box} is not at a strap end")
    labels = {}
    if label_layer is not None:
        for shape in top.shapes(label_layer).each():
            if shape.is_text():
                labels[shape.text_string] = labels.get(shape.text_string, 0) + 1
    print(f"die {die.width():.3f} x {die.height():.3f} um, {pins} pins on {args.highest}, labels {labels}")
    for finding in findings:
        print(f"gds: {finding}")
    print(f"gds: {len(findings)} findings")
    return 1 if findings else 0


if __name__ == "__main__":
    sys.exit(main())
