#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys
from collections import Counter

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import netlist  # noqa: E402
import result  # noqa: E402

NAME = "vt_mix"
LIMIT_PCT = 25.0
FLAVOUR = re.compile(r"_ASAP7_75t_(L|SL|R)$")
# physical cells with no logic function
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--results", required=True)
    args = parser.parse_args()

    try:
        module = netlist.read(args.netlist)
    except (OSError, ValueError) as error:
        return result.record(args.results, NAME, False, f"cannot read {args.netlist}: {error}")

    counts = Counter()
    physical = 0
    other = Counter()
    for instance in module.instances:
        match = FLAVOUR.search(instance.cell)
        if not match:
            other[instance.cell] += 1
        elif PHYSICAL.match(instance.cell):
            physical += 1
        else:
            counts[match.group(1)] += 1

    total = sum(counts.values())
    if total == 0:
        return result.record(args.results, NAME, False, f"no standard cells in {args.netlist}")
    share = 100.0 * counts["SL"] / total
    print(f"counted: {total} standard cells, {counts['L']} LVT (_L), {counts['SL']} SLVT (_SL), {counts['R']} RVT (_R)")
    print(f"not counted: {physical} tap, fill and decap cells; "
          + (", ".join(f"{count} {cell}" for cell, count in sorted(other.items())) or "no other cells"))
    figure = f"SLVT {share:.1f}% of {total} cells ({counts['SL']} SLVT, limit {LIMIT_PCT:.0f}%)"
    return result.record(args.results, NAME, share <= LIMIT_PCT, figure)


if __name__ == "__main__":
    sys.exit(main())
