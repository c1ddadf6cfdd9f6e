#!/usr/bin/env python3
import argparse
import gzip
import os
import pathlib
import re
import sys

KIT_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
LIBERTY_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]


def kit_dir():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise SystemExit("FLOW_HOME is not set")
    return pathlib.Path(flow_home) / "platforms/asap7/verilog/stdcell"


def flop_delay(text, delay_ns):
    # Zero-delay flops race against clocks that pass through gates and
    # buffers, so every flip-flop output gets a small clock-to-output delay.
    def delay_module(match):
        body = match.group(0)
        if "altos_dff" not in body:
            return body
        return re.sub(r"\bbuf\s*\(\s*(QN?)\s*,", rf"buf #({delay_ns}) (\1,", body)
    return re.sub(r"^module\s.*?^endmodule", delay_module, text, flags=re.S | re.M)


def write_models(out_dir, delay_ns):
    """The kit's four-state models, one file per threshold flavour."""
    out_dir.mkdir(parents=True, exist_ok=True)
    text = ""
    for name in KIT_MODELS:
        path = kit_dir() / name
        if not path.is_file():
            raise SystemExit(f"missing cell model {path}")
        text += path.read_text() + "\n"
    if delay_ns > 0:
        text = flop_delay(text, delay_ns)
    paths = []
    # the kit ships RVT models only; LVT and SLVT cells share their function
    for flavour in ("L", "SL"):
        renamed = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
        path = out_dir / f"asap7_cells_{flavour}.v"
        path.write_text(renamed)
        paths.append(path)
    return paths


def groups(text, kind):
    """(name, body) of each 'kind (name) { ... }' group at this level."""
    for match in re.finditer(rf"\b{kind}\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{{", text):
        depth = 1
        position = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            if not brace:
                raise ValueError(f"unbalanced braces after {kind} {match.group(1)}")
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        yield match.group(1), text[match.end():position - 1]


def attribute(body, name):
    match = re.search(rf"\b{name}\s*:\s*\"?([^\";]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


def expression(function):
    """A Liberty function as a Verilog expression."""
    items = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", function)
    if "".join(items) != re.sub(r"\s+", "", function):
        raise ValueError(f"cannot read function '{function}'")
    out = []
    previous = None
    for item in items:
        operand_start = item not in ("*", "&", "+", "|", "^", ")", "'")
        if previous is not None and previous not in ("*", "&", "+", "|", "^", "(", "!") and operand_start:
            out.append("&")
        if item == "'":
            out.insert(len(out) - 1, "~")
        else:
            out.append({"!": "~", "*": "&", "+": "|", "0": "1'b0", "1": "1'b1"}.get(item, item))
        previous = item
    return " ".join(out)


def liberty_module(name, body):
    pins = {}
    for pin, pin_body in groups(body, "pin"):
        direction = attribute(pin_body, "direction")
        if direction in ("input", "output"):
            pins[pin] = (direction, attribute(pin_body, "function") or attribute(pin_body, "state_function"))
    lines = []
    if attribute(body, "clock_gating_integrated_cell") == "latch_posedge_precontrol":
        # enable latched while the clock is low, test enable included
        lines += ["  reg IQ;", "  always_latch if (!CLK) IQ = ENA | SE;"]
    for states, ff_body in groups(body, "ff"):
        state, inverted = [word.strip() for word in states.split(",")]
        clock = attribute(ff_body, "clocked_on")
        edge = "negedge" if clock.startswith("!") else "posedge"
        if attribute(ff_body, "clear") or attribute(ff_body, "preset"):
            # no model, so a netlist that uses the cell does not build
            return ""
        lines += [f"  reg {state};", f"  wire {inverted} = ~{state};",
                  f"  always @({edge} {clock.lstrip('!')}) {state} <= {expression(attribute(ff_body, 'next_state'))};"]
    for states, latch_body in groups(body, "latch"):
        state, inverted = [word.strip() for word in states.split(",")]
        lines += [f"  reg {state};", f"  wire {inverted} = ~{state};",
                  f"  always_latch if ({expression(attribute(latch_body, 'enable'))}) "
                  f"{state} = {expression(attribute(latch_body, 'data_in'))};"]
    for pin, (direction, function) in pins.items():
        if direction == "output" and function:
            lines.append(f"  assign {pin} = {expression(function)};")
    ports = ", ".join(f"{direction} {pin}" for pin, (direction, _) in pins.items())
    return f"module {name} ({ports});\n" + "".join(line + "\n" for line in lines) + "endmodule\n"


def write_liberty_models(out_dir, lib_dir):
    """Two-state models of every cell in the typical LVT and SLVT Liberty files."""
    out_dir.mkdir(parents=True, exist_ok=True)
    path = out_dir / "asap7_cells_liberty.v"
    modules = []
    for flavour in ("LVT", "SLVT"):
        for group in LIBERTY_GROUPS:
            found = sorted(pathlib.Path(lib_dir).glob(f"asap7sc7p5t_{group}_{flavour}_TT_nldm_2*.lib*"))
            if not found:
                raise SystemExit(f"no {group} {flavour} Liberty in {lib_dir}")
            opener = gzip.open if found[0].suffix == ".gz" else open
            with opener(found[0], "rt") as handle:
                text = handle.read()
            for name, body in groups(text, "cell"):
                modules.append(liberty_module(name, body))
    for suffix in ("L", "SL"):
        # cells that carry no logic
        for cell in ("TAPCELL", "FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"):
            modules.append(f"module {cell}_ASAP7_75t_{suffix} ();\nendmodule\n")
    path.write_text("`timescale 1ns/1ps\n" + "".join(modules))
    return [path]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--flop-delay-ns", type=float, default=0.01)
    parser.add_argument("--liberty-dir", help="write two-state models from the Liberty files here instead")
    args = parser.parse_args()
    if args.liberty_dir:
        paths = write_liberty_models(args.out, args.liberty_dir)
    else:
        paths = write_models(args.out, args.flop_delay_ns)
    for path in paths:
        print(path)


if __name__ == "__main__":
    sys.exit(main())
