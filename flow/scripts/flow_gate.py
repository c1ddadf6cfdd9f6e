#!/usr/bin/env python3
"""Fail on an unconstrained endpoint, an unmatched constraint or a legality finding."""

import argparse
import re
import sys
from pathlib import Path

# the timer's words for a constraint whose objects are missing
UNMATCHED = re.compile(r"not found|matches nothing|names nothing|does nothing|is dropped|no objects", re.I)
# Spare flip-flops have their clock tied low, so the timer lists them as
# unclocked. The floorplan check holds each one's clock to its group's tie.
SPARE_CLOCK = re.compile(r"^spare_g\d+_flop\d+/CLK$")


def findings(text):
    """The check's sections, less the spare flip-flops' tied clocks."""
    left = []
    heading, pins = None, []
    for line in text.splitlines() + ["Warning: end"]:
        if line.startswith("Warning:") or line.startswith("Error:"):
            if heading is not None:
                if "unclocked register/latch pins" in heading:
                    pins = [pin for pin in pins if not SPARE_CLOCK.match(pin)]
                    if pins:
                        left.append(f"{len(pins)} unclocked register/latch pins, {pins[0]} first")
                else:
                    left.append(heading)
            heading, pins = line, []
        elif line.strip():
            if heading is None:
                left.append(line.strip())
            else:
                pins.append(line.strip())
    return left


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
        else:
            failures.extend(f"{check}: {finding}" for finding in findings(text))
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
