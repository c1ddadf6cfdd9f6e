#!/usr/bin/env python3
"""Content stamps for the flow's stages.

    stamp.py check STAMP [--var NAME=VALUE ..] FILE..   exit 0 if STAMP holds the same digest
    stamp.py write STAMP [--var NAME=VALUE ..] FILE..   record the digest

A folder counts by every file below it; a missing file counts as missing.
"""

import hashlib
import sys
from pathlib import Path


def digest(paths, values):
    total = hashlib.sha256()
    for value in sorted(values):
        total.update(b"var\0" + value.encode() + b"\0")
    for name in sorted(set(paths)):
        path = Path(name)
        files = sorted(p for p in path.rglob("*") if p.is_file()) if path.is_dir() else [path]
        for file in files:
            total.update(b"file\0" + str(file).encode() + b"\0")
            if file.is_file():
                total.update(hashlib.sha256(file.read_bytes()).digest())
            else:
                total.update(b"missing")
    return total.hexdigest()


def main(argv):
    if len(argv) < 3 or argv[1] not in ("check", "write"):
        sys.exit(__doc__)
    action, stamp = argv[1], Path(argv[2])
    values, paths = [], []
    words = iter(argv[3:])
    for word in words:
        if word == "--var":
            values.append(next(words))
        else:
            paths.append(word)
    now = digest(paths, values)
    if action == "write":
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(now + "\n")
        return 0
    return 0 if stamp.is_file() and stamp.read_text().strip() == now else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
