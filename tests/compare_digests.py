#!/usr/bin/env python3
import argparse
import os
import re
import sys

import run_bench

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


def output_path(place, name):
    """A folder of the runner's runs, or a path with {name} in it."""
    if "{name}" in place:
        return place.format(name=name)
    return os.path.join(place, name, "stdout.log")


def compare(left_place, right_place, names):
    """Return (equal, lines) for the runs named."""
    lines = []
    equal = True
    for name in names:
        left, left_reason = read_digest(output_path(left_place, name))
        right, right_reason = read_digest(output_path(right_place, name))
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
    parser.add_argument("--left", required=True,
                        help="folder of the runner's runs (NAME/stdout.log), or a path with {name}")
    parser.add_argument("--right", required=True, help="the same for the runs to compare with")
    parser.add_argument("--design", required=True, help="design description whose runs are compared")
    options = parser.parse_args(arguments)

    try:
        runs = run_bench.read_description(options.design)[2]
    except (OSError, ValueError, KeyError) as error:
        print(f"digests: FAIL, description unusable: {error!r}")
        return 1
    taken = set()
    names = [run_bench.run_name(plusargs, index, taken) for index, plusargs in enumerate(runs)]

    equal, lines = compare(options.left, options.right, names)
    for line in lines:
        print(line)
    verdict = "equal" if equal else "FAIL, not equal"
    print(f"digests of {len(names)} runs, {options.left} against {options.right}: {verdict}")
    return 0 if equal else 1


if __name__ == "__main__":
    sys.exit(main())
