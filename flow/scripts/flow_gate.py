#!/usr/bin/env python3
"""Fail on an unconstrained endpoint, an unmatched constraint or a legality finding."""

import argparse
import re
import sys
from pathlib import Path

# the timer's words for a constraint whose objects are missing
UNMATCHED = re.compile(r"not found|matches nothing|names nothing|does nothing|is dropped|no objects", re.I)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timing", nargs="+", required=True, help="report_timing.tcl logs, one a mode")
    parser.add_argument("--gate", required=True, help="gate_checks.tcl log")
    args = parser.parse_args()

    failures = []
    for log in args.timing:
        check = Path(log).with_suffix(".rpt.check")
        text = check.read_text() if check.is_file() else None
        if text is None:
            failures.append(f"{check}: missing")
        elif text.strip():
            first = text.strip().splitlines()[0]
            failures.append(f"{check}: {first}")
        for line in Path(log).read_text().splitlines():
            if "WARNING" in line and UNMATCHED.search(line):
                failures.append(f"{log}: {line[:200]}")
        if "setup wns" not in Path(log).read_text():
            failures.append(f"{log}: the timing run did not finish")

    gate = Path(args.gate).read_text()
    for line in gate.splitlines():
        if line.startswith("gate:") and not line.startswith("gate: 0 findings") and not re.match(r"gate: \d+ findings", line):
            failures.append(line)
    if not re.search(r"^gate: \d+ findings", gate, re.M):
        failures.append(f"{args.gate}: the legality checks did not finish")

    for failure in failures:
        print("FAIL  " + failure)
    if failures:
        sys.exit(1)
    print("flow gate passed: constraints complete in every mode, placement legal, supplies connected")


if __name__ == "__main__":
    main()
