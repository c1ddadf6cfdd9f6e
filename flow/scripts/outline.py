#!/usr/bin/env python3
"""Core and die outline from the synthesized area, utilization and aspect ratio."""

import argparse
import math
import re
import sys

ROW = 0.27
SITE = 0.054
# heights are kept to whole multiples of 8 rows (2.16 um), which is also a
# multiple of the M4 pitch, so macros flush with either edge have their pins
# on M4 tracks; widths to 0.432 um, a multiple of the site and the M5 pitch
HEIGHT_STEP = 2.16
WIDTH_STEP = 0.432
MACRO_W = 16.72
MACRO_H = 42.0


def setting(text, name):
    m = re.search(rf"^export\s+{name}\s*=\s*(.+)$", text, re.M)
    if not m:
        sys.exit(f"flow/config.mk does not set {name}")
    return m.group(1).split("#")[0].strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--cell-mix", required=True, help="cell_mix.py's report of the netlist")
    parser.add_argument("--macros", type=int, default=10)
    parser.add_argument("--out", required=True)
    parser.add_argument("--record", required=True)
    args = parser.parse_args()

    config = open(args.config).read()
    utilization = float(setting(config, "OUTLINE_UTILIZATION")) / 100.0
    aspect = float(setting(config, "OUTLINE_ASPECT"))
    margin = float(setting(config, "CORE_MARGIN"))
    frozen = re.search(r"^export\s+OUTLINE_FROZEN\s*=\s*([\d. ]+)$", config, re.M)

    mix = open(args.cell_mix).read()
    cell_area = float(re.search(r"standard cell area ([\d.]+)", mix).group(1))
    cells = int(re.search(r"standard cells (\d+)", mix).group(1))
    macro_area = args.macros * MACRO_W * MACRO_H

    if frozen:
        width, height = (float(v) for v in frozen.group(1).split())
        how = "frozen in flow/config.mk (OUTLINE_FROZEN)"
    else:
        core = (cell_area + macro_area) / utilization
        width = math.sqrt(core * aspect)
        height = core / width
        width = math.ceil(width / WIDTH_STEP - 1e-9) * WIDTH_STEP
        height = math.ceil(height / HEIGHT_STEP - 1e-9) * HEIGHT_STEP
        how = f"({cell_area:.1f} + {macro_area:.1f}) / {utilization:.2f} at {aspect}:1, rounded up"

    x0 = y0 = margin
    x1, y1 = x0 + width, y0 + height
    die = (round(x1 + margin, 3), round(y1 + margin, 3))
    with open(args.out, "w") as out:
        out.write("# written by flow/scripts/outline.py\n")
        out.write(f"export DIE_AREA = 0 0 {die[0]:.3f} {die[1]:.3f}\n")
        out.write(f"export CORE_AREA = {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}\n")

    core_area = width * height
    with open(args.record, "w") as out:
        out.write("written by flow/scripts/outline.py\n")
        out.write(f"standard cells          {cells}\n")
        out.write(f"standard cell area      {cell_area:.1f} um2\n")
        out.write(f"macro area              {macro_area:.1f} um2 ({args.macros} x {MACRO_W} x {MACRO_H})\n")
        out.write(f"core                    {width:.3f} x {height:.3f} um = {core_area:.1f} um2, {how}\n")
        out.write(f"utilization             {100 * (cell_area + macro_area) / core_area:.1f}%\n")
        out.write(f"die                     {die[0]:.3f} x {die[1]:.3f} um\n")
        out.write(f"rows                    {round(height / ROW)}, sites {round(width / SITE)}\n")
    print(open(args.record).read(), end="")


if __name__ == "__main__":
    main()
