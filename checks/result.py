#!/usr/bin/env python3
import argparse
import fcntl
import pathlib
import sys


def _rewrite(path, name, line):
    path = pathlib.Path(path)
    path.parent.mkdir(parents=True, exist_ok=True)
    with open(path, "a+") as handle:
        fcntl.flock(handle, fcntl.LOCK_EX)
        handle.seek(0)
        kept = [row for row in handle.read().splitlines() if row.split(" ", 1)[0] != name]
        if line is not None:
            kept.append(line)
        handle.seek(0)
        handle.truncate()
        handle.write("".join(row + "\n" for row in kept))


def record(path, name, passed, figure):
    """Write the one-line result of a check, replacing an older one."""
    line = f"{name} {'PASS' if passed else 'FAIL'} {figure}".rstrip()
    _rewrite(path, name, line)
    print(line)
    return 0 if passed else 1


def has(path, name):
    path = pathlib.Path(path)
    if not path.exists():
        return False
    return any(row.split(" ", 1)[0] == name for row in path.read_text().splitlines())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["clear", "missing"])
    parser.add_argument("results")
    parser.add_argument("name")
    parser.add_argument("reason", nargs="?", default="did not finish")
    args = parser.parse_args()
    if args.action == "clear":
        _rewrite(args.results, args.name, None)
    elif not has(args.results, args.name):
        record(args.results, args.name, False, args.reason)
    return 0


if __name__ == "__main__":
    sys.exit(main())
