#!/usr/bin/env python3
"""Derive the seven-layer ASAP7 platform from the installed kit."""

import argparse
import os
import re
import shutil
import sys
from pathlib import Path

# The pad cut and pad layer land only on M9, so they go with it.
DROPPED_LAYERS = {"V7", "M8", "V8", "M9", "V9", "Pad"}
TOP_METAL = 7
LINKED = {"lib", "gds"}
SKIPPED = {"openlane", "ram"}
TECH_LEF = "lef/asap7_tech_1x_201209.lef"


def strip_tech_lef(text):
    out = []
    lines = text.splitlines(keepends=True)
    i = 0
    while i < len(lines):
        line = lines[i]
        head = re.match(r"^(LAYER|VIA|VIARULE)\s+(\S+)", line)
        if head:
            end = i + 1
            while not re.match(r"^END\s+\S+", lines[end]):
                end += 1
            block = lines[i:end + 1]
            names = {m.group(1) for m in re.finditer(r"^\s*LAYER\s+(\S+)\s*;", "".join(block), re.M)}
            if head.group(1) == "LAYER":
                names.add(head.group(2))
            if names & DROPPED_LAYERS:
                i = end + 1
                while i < len(lines) and not lines[i].strip():
                    i += 1
                continue
            out.extend(block)
            i = end + 1
            continue
        out.append(line)
        i += 1
    return "".join(out)


def strip_rc_tcl(text):
    keep = []
    for line in text.splitlines(keepends=True):
        m = re.search(r"-(?:layer|via)\s+(\S+)", line)
        if m and m.group(1) in DROPPED_LAYERS:
            continue
        keep.append(line)
    return "".join(keep)


def strip_tracks(text):
    keep = []
    for line in text.splitlines(keepends=True):
        m = re.match(r"\s*make_tracks\s+(\S+)", line)
        if m and m.group(1) in DROPPED_LAYERS:
            continue
        keep.append(line)
    return "".join(keep)


def strip_rcx(text):
    # blocks are separated by blank lines; a block names its layer and the
    # layers above or below it in its first line
    blocks = re.split(r"(\n\s*\n)", text)
    out = []
    for block in blocks:
        first = block.lstrip("\n").split("\n", 1)[0]
        m = re.match(r"Metal\s+(\d+)\s*(.*)", first)
        if m:
            levels = [int(m.group(1))] + [int(n) for n in re.findall(r"\d+", m.group(2))]
            if m.group(2).startswith("RESOVER"):
                levels = levels[:1]
            if max(levels) > TOP_METAL:
                if out and re.fullmatch(r"\n\s*\n", out[-1]):
                    out.pop()
                continue
        out.append(block)
    text = "".join(out)
    text = re.sub(r"^(Metal (\d+) (UNDER|DIAGUNDER|OVERUNDER)\n)WIDTH Table \d+ entries:.*$", empty_header, text, flags=re.M)
    text = re.sub(r"LayerCount\s+\d+", f"LayerCount {TOP_METAL}", text, count=1)
    tail = "END DensityModel 0"
    if tail not in text:
        text = text.rstrip("\n") + "\n" + tail
    return text if text.endswith("\n") else text + "\n"


def empty_header(match):
    # the top metal has nothing above it, so its headers announce no tables
    if int(match.group(2)) == TOP_METAL:
        return match.group(1) + "WIDTH Table 0 entries: "
    return match.group(0)


EDITS = {
    TECH_LEF: strip_tech_lef,
    "setRC.tcl": strip_rc_tcl,
    "openRoad/make_tracks.tcl": strip_tracks,
    "rcx_patterns.rules": strip_rcx,
}


def build(source, target):
    if target.exists():
        shutil.rmtree(target)
    target.mkdir(parents=True)
    for entry in sorted(source.iterdir()):
        if entry.name in SKIPPED:
            continue
        if entry.name in LINKED:
            os.symlink(entry.resolve(), target / entry.name)
        elif entry.is_dir():
            shutil.copytree(entry, target / entry.name)
        else:
            shutil.copy2(entry, target / entry.name)
    for relative, edit in EDITS.items():
        path = target / relative
        path.write_text(edit((source / relative).read_text()))
    check(target)


def check(target):
    lef = (target / TECH_LEF).read_text()
    routing = re.findall(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+ROUTING", lef, re.M)
    if routing != [f"M{n}" for n in range(1, TOP_METAL + 1)]:
        sys.exit(f"derived platform has routing layers {routing}")
    for name in DROPPED_LAYERS:
        if re.search(rf"\b{name}\b", lef):
            sys.exit(f"derived technology LEF still names {name}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    build(Path(args.kit), Path(args.out))
    print(f"platform written to {args.out}")


if __name__ == "__main__":
    main()
