#!/usr/bin/env python3
"""Write the outline, rows, macros and pins of a layout's DEF, without its standard cells or wiring."""
import argparse
import re
import sys

KEPT = re.compile(r"^(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS|DIEAREA|ROW|TRACKS|GCELLGRID)\b")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--source", required=True, help="what the DEF is, for the first line")
    parser.add_argument("--macro", action="append", required=True, help="cell name of a macro to keep")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    kept = []
    pins = []
    macros = []
    in_pins = False
    in_components = False
    with open(args.def_path) as handle:
        for line in handle:
            if in_components:
                words = line.split()
                if line.startswith("END COMPONENTS"):
                    in_components = False
                elif len(words) > 2 and words[0] == "-" and words[2] in args.macro:
                    entry = [line]
                    while not entry[-1].rstrip().endswith(";"):
                        entry.append(next(handle))
                    macros.append("".join(entry))
            elif line.startswith("COMPONENTS "):
                in_components = True
            elif in_pins:
                pins.append(line)
                if line.startswith("END PINS"):
                    in_pins = False
            elif line.startswith("PINS "):
                in_pins = True
                pins.append(line)
            elif KEPT.match(line):
                kept.append(line)
    if not pins or not pins[-1].startswith("END PINS"):
        sys.exit(f"{args.def_path}: no complete PINS section")
    if not any(line.startswith("DIEAREA") for line in kept):
        sys.exit(f"{args.def_path}: no DIEAREA")
    if not any(line.startswith("ROW") for line in kept):
        sys.exit(f"{args.def_path}: no ROW")
    if not macros:
        sys.exit(f"{args.def_path}: no component of {', '.join(args.macro)}")

    with open(args.out, "w") as out:
        out.write(f"# written by flow/scripts/pin_frame.py from {args.source}\n")
        out.writelines(kept)
        out.write(f"COMPONENTS {len(macros)} ;\n")
        out.writelines(macros)
        out.write("END COMPONENTS\n")
        out.writelines(pins)
        out.write("END DESIGN\n")


if __name__ == "__main__":
    main()
