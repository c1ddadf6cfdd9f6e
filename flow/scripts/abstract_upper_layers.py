#!/usr/bin/env python3
import argparse
import re
import sys

# The abstract writer closes every used layer over the whole die, but the chip
# routes over the block on M6 and M7 between the straps. On those two layers
# the obstructions are the block's own shapes, from an unbloated abstract.
OPEN_LAYERS = ("M6", "M7")


def obstructions(text):
    """Layer name to the lines of the OBS section, in order."""
    match = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.M | re.S)
    if not match:
        raise ValueError("no OBS section")
    layers = {}
    layer = None
    for line in match.group(1).splitlines():
        head = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
        if head:
            layer = head.group(1)
            layers.setdefault(layer, [])
        elif line.strip():
            if layer is None or not re.match(r"\s*(RECT|POLYGON)\b", line):
                raise ValueError(f"cannot read OBS line '{line.strip()}'")
            layers[layer].append(line.rstrip())
    return match.span(1), layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--closed", required=True, help="abstract with every used layer closed")
    parser.add_argument("--exact", required=True, help="abstract with the shapes unbloated")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    closed = open(args.closed).read()
    exact = open(args.exact).read()
    try:
        span, closed_layers = obstructions(closed)
        _, exact_layers = obstructions(exact)
    except ValueError as error:
        sys.exit(f"abstract_upper_layers: {error}")

    for layer in OPEN_LAYERS:
        if layer not in closed_layers:
            sys.exit(f"abstract_upper_layers: the closed abstract has no {layer} obstruction")
        closed_layers[layer] = exact_layers.get(layer, [])

    body = []
    for layer, lines in closed_layers.items():
        if lines:
            body.append(f"    LAYER {layer} ;")
            body.extend(lines)
    text = closed[:span[0]] + "\n" + "\n".join(body) + "\n" + closed[span[1]:]

    # mirrored copies: the writer leaves SYMMETRY out
    if not re.search(r"^\s*SYMMETRY\b", text, re.M):
        text, count = re.subn(r"^(\s*SIZE\s+[^;]*;)$", r"\1\n  SYMMETRY X Y ;", text, count=1, flags=re.M)
        if count != 1:
            sys.exit("abstract_upper_layers: no SIZE line")

    with open(args.out, "w") as handle:
        handle.write(text)
    for layer in OPEN_LAYERS:
        print(f"{layer}: {len(closed_layers[layer])} obstructions from the block's own shapes")


if __name__ == "__main__":
    main()
