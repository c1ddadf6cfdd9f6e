#!/usr/bin/env python3
import argparse
import pathlib
import sys

BITS = 64
CELLS = ("BUFx2_ASAP7_75t_L", "BUFx4_ASAP7_75t_SL", "HB1xp67_ASAP7_75t_R", "BUFx2_ASAP7_75t_L", "HB2xp67_ASAP7_75t_L")
GATES = 4
# four flip-flops a subtree, in the order of the chain; None is the ungated clk_trace
SUBTREES = (0, 1, None, 2, 3)
LIMIT = 350
BETWEEN_LIMIT = 49


def subtree(bit):
    return SUBTREES[(bit // 4) % len(SUBTREES)]


def spread(total, weights):
    """Lengths that add up to total, one pass over the weights at a time."""
    lengths = [0] * len(weights)
    turn = 0
    while total > 0:
        for index, weight in enumerate(weights):
            if total > 0 and (weight > turn or turn >= max(weights)):
                lengths[index] += 1
                total -= 1
        turn += 1
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--holds", type=int, default=LIMIT + 1, help="hold buffers in all")
    parser.add_argument("--between", type=int, default=BETWEEN_LIMIT - 9, help="of them on shift hops between subtrees")
    parser.add_argument("path", nargs="?", default=pathlib.Path(__file__).with_suffix(".v"), type=pathlib.Path)
    args = parser.parse_args()

    crossing = [bit for bit in range(1, BITS) if subtree(bit) != subtree(bit - 1)]
    within = [bit for bit in range(1, BITS) if bit not in crossing]
    if args.between > args.holds:
        sys.exit(f"{args.between} hold buffers between subtrees, but only {args.holds} in all")

    # hold buffers per string: crossing hops, then the port hop, within hops, D and SRAM ends
    between = spread(args.between, [1] * len(crossing))
    others = [("SI", 0)] + [("SI", bit) for bit in within] + [("D", bit) for bit in range(BITS)] \
        + [("SRAM", bit) for bit in range(BITS)]
    weights = [1 + (5 * bit + 7 * "SI D SRAM".split().index(kind)) % 4 for kind, bit in others]
    lengths = dict(zip([("SI", bit) for bit in crossing], between))
    lengths.update(zip(others, spread(args.holds - args.between, weights)))

    wires = []
    cells = []
    holds = 0

    def string(source, end):
        nonlocal holds
        net = source
        for _ in range(lengths[end]):
            holds += 1
            output = f"hold_net_{holds}"
            wires.append(output)
            cells.append(f" {CELLS[holds % len(CELLS)]} hold{holds} (.A({net}), .Y({output}));")
            net = output
        return net

    # clock tree, with gate 3 below gate 0
    wires += ["clock_root", "clock_trace"] + [f"gated_{gate}" for gate in range(GATES)]
    wires += [f"clock_{gate}" for gate in range(GATES)] + ["clock_2_inverted"]
    cells.append(" BUFx4_ASAP7_75t_L clock_root_buf (.A(clk_core), .Y(clock_root));")
    cells.append(" BUFx4_ASAP7_75t_L clock_trace_buf (.A(clk_trace), .Y(clock_trace));")
    for gate in range(GATES):
        source = "clock_0" if gate == 3 else "clock_root"
        cells.append(f" ICGx2_ASAP7_75t_L clock_gate_{gate} (.CLK({source}), .ENA(clock_enable[{gate}]), "
                     f".SE(scan_en), .GCLK(gated_{gate}));")
    cells.append(" BUFx4_ASAP7_75t_L clock_buf_0 (.A(gated_0), .Y(clock_0));")
    cells.append(" BUFx4_ASAP7_75t_L clock_buf_1 (.A(gated_1), .Y(clock_1));")
    cells.append(" INVx2_ASAP7_75t_L clock_inv_2a (.A(gated_2), .Y(clock_2_inverted));")
    cells.append(" INVx2_ASAP7_75t_L clock_inv_2b (.A(clock_2_inverted), .Y(clock_2));")
    cells.append(" BUFx4_ASAP7_75t_L clock_buf_3 (.A(gated_3), .Y(clock_3));")

    # scan chain, with strings on SI and D, and a buffer or inverter after some flops
    written = []
    for bit in range(BITS):
        output = "scan_out" if bit == BITS - 1 else f"q_{bit}"
        if output != "scan_out":
            wires.append(output)
        source = "scan_in" if bit == 0 else f"q_{bit - 1}"
        if bit % 8 in (4, 6):
            cell = "BUFx2_ASAP7_75t_L" if bit % 8 == 4 else "INVx1_ASAP7_75t_L"
            wires.append(f"scan_buffered_{bit}")
            cells.append(f" {cell} scan_buffer_{bit} (.A({source}), .Y(scan_buffered_{bit}));")
            source = f"scan_buffered_{bit}"
        scan = string(source, ("SI", bit))
        data = string(f"data_in[{bit}]", ("D", bit))
        clock = "clock_trace" if subtree(bit) is None else f"clock_{subtree(bit)}"
        cells.append(f" SDFHx1_ASAP7_75t_L flop_{bit} (.CLK({clock}), .D({data}), .SE(scan_en), .SI({scan}), .QN({output}));")
        written.append(string(output, ("SRAM", bit)))

    # SRAM write data from the flops
    cells.append(" fakeram_256x64 ram (.clk(clk_core), .ce_in(ce), .we_in(we),")
    cells.append("    .addr_in({" + ", ".join(f"addr[{bit}]" for bit in reversed(range(8))) + "}),")
    cells.append("    .wd_in({" + ", ".join(reversed(written)) + "}),")
    cells.append("    .rd_out({" + ", ".join(f"data_out[{bit}]" for bit in reversed(range(BITS))) + "}));")
    cells.append(" TAPCELL_ASAP7_75t_L tap_0 ();")
    cells.append(" TAPCELL_ASAP7_75t_L tap_1 ();")

    if holds != args.holds:
        sys.exit(f"wrote {holds} hold buffers, not {args.holds}")
    options = "" if args.holds == LIMIT + 1 and args.between == BETWEEN_LIMIT - 9 else \
        f" --holds {args.holds} --between {args.between}"
    lines = [
        f"// generated by tests/cases/checks/{pathlib.Path(__file__).name}{options}: {holds} hold buffers, "
        f"{args.between} of them on scan hops between clock-gate subtrees",
        "module hondara_mtx (clk_core, clk_trace, clock_enable, scan_en, scan_in, scan_out, ce, we, addr, data_in, data_out);",
        " input clk_core;",
        " input clk_trace;",
        f" input [{GATES - 1}:0] clock_enable;",
        " input scan_en;",
        " input scan_in;",
        " output scan_out;",
        " input ce;",
        " input we;",
        " input [7:0] addr;",
        f" input [{BITS - 1}:0] data_in;",
        f" output [{BITS - 1}:0] data_out;",
        "",
    ]
    lines += [f" wire {wire};" for wire in wires]
    lines += [""] + cells + ["", "endmodule"]
    args.path.write_text("\n".join(lines) + "\n")
    print(f"{args.path}: {holds} hold buffers, {args.between} between subtrees")


if __name__ == "__main__":
    main()
