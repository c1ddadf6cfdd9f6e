#!/usr/bin/env python3
"""Tables of hold slack by kind of end, from the files of hold_ends.tcl."""
import argparse
import csv
import statistics
import sys
from collections import defaultdict

KINDS = ("SI", "D", "SE", "SRAM", "gate", "port", "other")


def kind(end):
    if "/" not in end:
        return "port"
    cell, pin = end.rsplit("/", 1)
    if ".u_ram/" in end or cell.endswith("u_ram"):
        return "SRAM"
    if pin in ("SI", "D", "SE"):
        return pin
    if pin in ("ENA",) or "u_icg" in cell:
        return "gate"
    return "other"


def read(path):
    rows = defaultdict(dict)
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            rows[row["corner"]][row["end"]] = row
    return rows


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def slack_table(name, rows, margin):
    print(f"\n{name}: ends below {margin:g} ps of hold slack, by kind")
    print(f"{'corner':6} {'kind':6} {'ends':>6} {'<0':>6} {'worst':>8} {'median':>8} "
          f"{'launch':>8} {'capture':>8} {'skew':>7}")
    for corner in ("fast", "slow"):
        groups = defaultdict(list)
        for end, row in rows.get(corner, {}).items():
            if float(row["slack"]) < margin:
                groups[kind(end)].append(row)
        for name_ in KINDS:
            group = groups.get(name_)
            if not group:
                continue
            slacks = [float(row["slack"]) for row in group]
            launch = [float(row["launch"]) for row in group]
            capture = [float(row["capture"]) for row in group]
            skew = [c - l for c, l in zip(capture, launch)]
            print(f"{corner:6} {name_:6} {len(group):6d} {sum(s < 0 for s in slacks):6d} {min(slacks):8.1f} "
                  f"{statistics.median(slacks):8.1f} {statistics.median(launch):8.1f} "
                  f"{statistics.median(capture):8.1f} {statistics.median(skew):7.1f}")


def movement(name, estimate, extracted, corner, limit):
    before = estimate.get(corner, {})
    after = extracted.get(corner, {})
    shifts = defaultdict(list)
    for end, row in before.items():
        if end in after and float(row["slack"]) < limit:
            shifts[kind(end)].append(float(after[end]["slack"]) - float(row["slack"]))
    print(f"\n{name}, {corner}: extracted minus estimated hold slack (ps), ends under {limit:g} ps")
    print(f"{'kind':6} {'ends':>6} {'min':>7} {'p5':>7} {'median':>7} {'p95':>7}")
    everything = []
    for name_ in KINDS:
        values = shifts.get(name_)
        if not values:
            continue
        everything += values
        print(f"{name_:6} {len(values):6d} {min(values):7.1f} {percentile(values, 0.05):7.1f} "
              f"{statistics.median(values):7.1f} {percentile(values, 0.95):7.1f}")
    if everything:
        print(f"{'all':6} {len(everything):6d} {min(everything):7.1f} {percentile(everything, 0.05):7.1f} "
              f"{statistics.median(everything):7.1f} {percentile(everything, 0.95):7.1f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slack", nargs=2, action="append", default=[], metavar=("NAME", "FILE"),
                        help="ends of one timing run")
    parser.add_argument("--margin", type=float, default=10.0)
    parser.add_argument("--movement", nargs=3, action="append", default=[],
                        metavar=("NAME", "ESTIMATE", "EXTRACTED"))
    args = parser.parse_args()
    if not args.slack and not args.movement:
        parser.error("nothing to report")
    for name, path in args.slack:
        slack_table(name, read(path), args.margin)
    for name, estimate, extracted in args.movement:
        estimate_rows = read(estimate)
        extracted_rows = read(extracted)
        for corner in ("fast", "slow"):
            movement(name, estimate_rows, extracted_rows, corner, 30.0)
    return 0


if __name__ == "__main__":
    sys.exit(main())
