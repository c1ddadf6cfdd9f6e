#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db

# masks made of metal and vias; every other layer is a base layer
ROUTING = re.compile(r"^(M\d+|V\d+)$")
MASK = (1 << 64) - 1


def layer_names(path):
    """GDS layer and datatype to the name that the layer properties give."""
    text = open(path).read()
    names = {}
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        source = re.search(r"<source>(\d+)/(\d+)@\d+</source>", block)
        name = re.search(r"<name>(.*?)</name>", block)
        if source and name:
            words = name.group(1).split()
            # names read "19 / 0 M1 drawing"
            label = " ".join(word for word in words if not re.match(r"^\d+$|^/$", word))
            names[(int(source.group(1)), int(source.group(2)))] = label
    if not names:
        raise ValueError(f"no layer names in {path}")
    return names


def fingerprints(path, top_name):
    """Shape count and an order-free hash of the flattened shapes, by layer."""
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        raise ValueError(f"no cell {top_name} in {path}")
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        count = 0
        total = 0
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            shape = shapes.shape()
            if shape.is_text():
                item = f"t {shape.text.transformed(shapes.trans())}"
            else:
                item = f"p {shape.polygon.transformed(shapes.trans())}"
            total = (total + hash(item)) & MASK
            count += 1
            shapes.next()
        if count:
            found[(info.layer, info.datatype)] = (count, total)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="GDS of the base release")
    parser.add_argument("--after", required=True, help="GDS after the ECO")
    parser.add_argument("--layer-map", required=True, help="KLayout layer properties with the layer names")
    parser.add_argument("--top", default="hondara_mtx")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = layer_names(args.layer_map)
    before = fingerprints(args.before, args.top)
    after = fingerprints(args.after, args.top)

    rows = []
    base_changed = []
    for key in sorted(set(before) | set(after)):
        name = names.get(key, "unnamed")
        kind = "metal or via" if ROUTING.match(name.split()[0]) else "base"
        old = before.get(key, (0, 0))
        new = after.get(key, (0, 0))
        changed = old != new
        rows.append(f"{key[0]:4d}/{key[1]:<4d} {name:<18} {kind:<13} {old[0]:9d} {new[0]:9d}  "
                    + ("changed" if changed else "same"))
        if changed and kind == "base":
            base_changed.append(f"{key[0]}/{key[1]} {name}")

    changed = [row for row in rows if row.endswith("changed")]
    with open(args.out, "w") as out:
        out.write(f"# written by eco/compare_layers.py: {args.before} against {args.after}\n")
        out.write("# layer     name               kind            shapes before, after\n")
        out.write("\n".join(rows) + "\n")
        if base_changed:
            out.write(f"FAIL: base layers changed: {', '.join(base_changed)}\n")
        else:
            out.write(f"PASS: {len(changed)} layers changed, every one a metal or via layer\n")
    print("\n".join(changed))
    if base_changed:
        print(f"FAIL: base layers changed: {', '.join(base_changed)}")
        return 1
    print(f"PASS: {len(changed)} layers changed, every one a metal or via layer")
    return 0


if __name__ == "__main__":
    sys.exit(main())
