#!/usr/bin/env python3
"""Cell count, area and threshold mix of a flat netlist; fails above the SLVT share."""

import argparse
import gzip
import re
import sys
from collections import Counter


def lib_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as text:
            cell = None
            for line in text:
                m = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if m:
                    cell = m.group(1)
                    continue
                m = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
                if m and cell and cell not in areas:
                    areas[cell] = float(m.group(1))
    return areas


def lef_areas(paths):
    areas = {}
    for path in paths:
        name = None
        for line in open(path):
            m = re.match(r"\s*MACRO\s+(\S+)", line)
            if m:
                name = m.group(1)
            m = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if m and name:
                areas[name] = float(m.group(1)) * float(m.group(2))
    return areas


def instances(netlist):
    found = Counter()
    with open(netlist) as text:
        for line in text:
            m = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[\w$.\[\]]+)\s*\(", line)
            if m and m.group(1) not in ("module", "input", "output", "wire", "assign"):
                found[m.group(1)] += 1
    return found


def flavour(cell):
    if cell.endswith("_ASAP7_75t_SL"):
        return "SLVT"
    if cell.endswith("_ASAP7_75t_L"):
        return "LVT"
    if cell.endswith("_ASAP7_75t_R"):
        return "RVT"
    return "macro"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--lefs", nargs="*", default=[], help="for cells that Liberty lacks, such as taps")
    parser.add_argument("--max-slvt", type=float, default=25.0, help="percent of standard cells")
    args = parser.parse_args()

    areas = lib_areas(args.libs)
    physical = lef_areas(args.lefs)
    cells = instances(args.netlist)
    taps = {c: n for c, n in cells.items() if c not in areas and c in physical}
    for cell in taps:
        del cells[cell]
    unknown = sorted(c for c in cells if c not in areas)
    if unknown:
        sys.exit(f"cells without a Liberty area: {' '.join(unknown[:10])}")

    count = Counter()
    area = Counter()
    flops = 0
    for cell, n in cells.items():
        kind = flavour(cell)
        count[kind] += n
        area[kind] += n * areas[cell]
        if re.match(r"(S?DF|DFF)", cell):
            flops += n
    standard = count["LVT"] + count["SLVT"] + count["RVT"]
    share = 100.0 * count["SLVT"] / standard if standard else 0.0
    print(f"standard cells {standard}")
    print(f"flip-flops {flops}")
    print(f"standard cell area {area['LVT'] + area['SLVT'] + area['RVT']:.1f} um2")
    print(f"macros {count['macro']}, area {area['macro']:.1f} um2")
    if taps:
        print(f"physical cells {sum(taps.values())}, area {sum(n * physical[c] for c, n in taps.items()):.1f} um2")
    print(f"LVT cells {count['LVT']}, SLVT cells {count['SLVT']} ({share:.1f}%)")
    if share > args.max_slvt:
        sys.exit(f"SLVT share {share:.1f}% is over {args.max_slvt}%")


if __name__ == "__main__":
    main()
