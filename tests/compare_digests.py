#!/usr/bin/env python3
import argparse
import os
import re
import sys

DIGEST = re.compile(r"^DIGEST stim ([0-9a-f]{16}) (\d+) obs ([0-9a-f]{16}) (\d+) log ([0-9a-f]{16}) (\d+) "
                    r"answer ([0-9a-f]{16}) (\d+)$")
PORTS = ("stim", "obs", "log", "answer")


def read_digest(path):
    """Return ({port: (hash, beats)}, None) from a run's output, or (None, reason)."""
    try:
        with open(path, errors="replace") as file:
            lines = [line.strip() for line in file if line.startswith("DIGEST")]
    except OSError as error:
        return None, f"cannot read: {error.strerror}"
    if not lines:
        return None, "no DIGEST line"
    if len(lines) > 1:
        return None, f"{len(lines)} DIGEST lines"
    match = DIGEST.match(lines[0])
    if not match:
        return None, f"unparsed: {lines[0][:80]}"
    fields = match.groups()
    return {port: (fields[2 * index], int(fields[2 * index + 1])) for index, port in enumerate(PORTS)}, None


def compare(left_folder, right_folder, names):
    """Return (equal, lines) for the runs named, each folder holding NAME/stdout.log."""
    lines = []
    equal = True
    for name in names:
        left, left_reason = read_digest(os.path.join(left_folder, name, "stdout.log"))
        right, right_reason = read_digest(os.path.join(right_folder, name, "stdout.log"))
        if left is None or right is None:
            equal = False
            lines.append(f"{name:<14} FAIL  left: {left_reason or 'read'}, right: {right_reason or 'read'}")
            continue
        differing = [port for port in PORTS if left[port] != right[port]]
        if differing:
            equal = False
            detail = ", ".join(f"{port} {left[port][1]} beats {left[port][0]} against {right[port][1]} beats "
                               f"{right[port][0]}" for port in differing)
            lines.append(f"{name:<14} DIFFER  {detail}")
        else:
            beats = " ".join(f"{port} {left[port][1]}" for port in PORTS)
            lines.append(f"{name:<14} EQUAL  {beats}")
    return equal, lines


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Compare the DIGEST lines of two sets of testbench runs.")
    parser.add_argument("--left", required=True, help="folder of runs, each NAME/stdout.log")
    parser.add_argument("--right", required=True, help="folder of runs to compare with")
    parser.add_argument("--runs", required=True, help="file naming the runs, one a line (the runner's bench.txt)")
    options = parser.parse_args(arguments)

    try:
        with open(options.runs) as file:
            names = [line.split()[0] for line in file if re.match(r"^\S+\s+(PASS|FAIL)\s", line)]
    except OSError as error:
        print(f"digests: FAIL, no list of runs: {error.strerror}")
        return 1
    if not names:
        print(f"digests: FAIL, no runs listed in {options.runs}")
        return 1

    equal, lines = compare(options.left, options.right, names)
    for line in lines:
        print(line)
    verdict = "equal" if equal else "FAIL, not equal"
    print(f"digests of {len(names)} runs, {options.left} against {options.right}: {verdict}")
    return 0 if equal else 1


if __name__ == "__main__":
    sys.exit(main())
