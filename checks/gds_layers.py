#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys
from collections import Counter

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import result  # noqa: E402

NAME = "gds_layers"
TOP_METAL = 7


def read_layer_map(path):
    """(layer, datatype) to the layer's name, from a KLayout layer properties file."""
    text = pathlib.Path(path).read_text()
    names = {}
    for name, layer, datatype in re.findall(
            r"<name>\s*(.*?)\s*</name>\s*<source>\s*(\d+)/(\d+)(?:@\d+)?\s*</source>", text, re.S):
        # names read like '70 / 0 M7 drawing'
        words = re.sub(r"^\d+\s*/\s*\d+\s*", "", name).split()
        if words:
            names[(int(layer), int(datatype))] = words[0]
    if not names:
        raise ValueError(f"{path}: no layers")
    return names


def read_tech_map(path):
    """(layer, datatype) to name from the LEF/DEF layer map of a KLayout technology file."""
    text = pathlib.Path(path).read_text()
    names = {}
    for entry in re.findall(r"<layer-map>\s*layer_map\((.*?)\)\s*</layer-map>", text, re.S):
        for name, layer, datatype in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", entry):
            names[(int(layer), int(datatype))] = name.split(".")[0]
    return names


def above_top(name):
    match = re.fullmatch(r"([MV])(\d+)", name)
    if not match:
        return False
    level = int(match.group(2))
    return level > TOP_METAL if match.group(1) == "M" else level >= TOP_METAL


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layer-map", required=True, help="the platform's KLayout .lyp")
    parser.add_argument("--tech", help="the platform's KLayout .lyt, for the layers that DEF adds")
    parser.add_argument("--results", required=True)
    args = parser.parse_args()

    try:
        import klayout.db as db
        names = read_layer_map(args.layer_map)
        if args.tech:
            for key, name in read_tech_map(args.tech).items():
                names.setdefault(key, name)
        if not pathlib.Path(args.gds).is_file():
            raise OSError(f"no GDS at {args.gds}")
        layout = db.Layout()
        layout.read(args.gds)
    except (ImportError, OSError, RuntimeError, ValueError) as error:
        return result.record(args.results, NAME, False, str(error))

    forbidden = sorted({name for name in names.values() if above_top(name)})
    above = Counter()
    unmapped = Counter()
    shapes = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        count = sum(cell.shapes(index).size() for cell in layout.each_cell())
        shapes += count
        if count == 0:
            continue
        name = names.get((info.layer, info.datatype))
        if name is None:
            unmapped[f"{info.layer}/{info.datatype}"] += count
        elif above_top(name):
            above[f"{name} {info.layer}/{info.datatype}"] += count

    print(f"{shapes} shapes on {len(layout.layer_indexes())} layers in {layout.cells()} cells; "
          f"layers above M{TOP_METAL} in the map: {', '.join(forbidden)}")
    for layer, count in sorted(above.items()):
        print(f"above M{TOP_METAL}: {count} shapes on {layer}")
    for layer, count in sorted(unmapped.items()):
        print(f"not in the layer map: {count} shapes on {layer}")

    if above or unmapped:
        parts = []
        if above:
            parts.append(f"shapes above M{TOP_METAL}: "
                         + ", ".join(f"{count} on {layer}" for layer, count in sorted(above.items())))
        if unmapped:
            parts.append("shapes on layers outside the map: "
                         + ", ".join(f"{count} on {layer}" for layer, count in sorted(unmapped.items())))
        return result.record(args.results, NAME, False, "; ".join(parts))
    return result.record(args.results, NAME, True,
                         f"0 shapes above M{TOP_METAL} ({', '.join(forbidden)}) among {shapes} shapes")


if __name__ == "__main__":
    sys.exit(main())
