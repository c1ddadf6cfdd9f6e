#!/usr/bin/env python3
import argparse
import pathlib
import random
import re
import shlex
import subprocess
import sys
from collections import defaultdict

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import cell_models  # noqa: E402
import netlist  # noqa: E402
import result  # noqa: E402

NAME = "scan_shift"
CHAINS = 8
PATTERN_BITS = 64
PERIOD_NS = 10.0

FLOP = re.compile(r"^SDF[HL]x\w+_ASAP7_75t_")
BUFFER = re.compile(r"^(BUFx\w+|HB\dxp67)_ASAP7_75t_")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_")


class ChainError(Exception):
    pass


def connections(module):
    """Loads of each net that a scan path can use, and each flop's output net."""
    loads = defaultdict(list)
    outputs = {}
    for instance in module.instances:
        if FLOP.match(instance.cell):
            if instance.pins.get("SI"):
                loads[instance.pins["SI"]].append(("flop", instance.name, 0, None))
            outputs[instance.name] = instance.pins.get("QN")
        elif BUFFER.match(instance.cell) or INVERTER.match(instance.cell):
            source, sink = instance.pins.get("A"), instance.pins.get("Y")
            if source and sink:
                inverts = 1 if INVERTER.match(instance.cell) else 0
                loads[source].append(("gate", instance.name, inverts, sink))
    for target, source in module.assigns:
        if isinstance(target, str) and isinstance(source, str):
            loads[source].append(("gate", "assign", 0, target))
    return loads, outputs


def reach(net, loads, scan_outputs):
    """Scan inputs and scan outputs that a net reaches through buffers and inverters."""
    found = {}
    parity = {net: 0}
    queue = [net]
    while queue:
        current = queue.pop()
        if current in scan_outputs:
            found[("port", current)] = parity[current]
        for kind, name, inverts, sink in loads.get(current, []):
            if kind == "flop":
                found[("flop", name)] = parity[current]
            elif sink not in parity:
                parity[sink] = parity[current] ^ inverts
                queue.append(sink)
            elif parity[sink] != parity[current] ^ inverts:
                raise ChainError(f"{sink} is reached with both polarities")
    return found


def trace(loads, outputs, scan_outputs, index):
    """Follow chain INDEX from its scan input; return its flops and inversion count."""
    net = f"scan_in[{index}]"
    order = []
    seen = set()
    inversions = 0
    while True:
        found = reach(net, loads, scan_outputs)
        if len(found) != 1:
            names = ", ".join(sorted(name for _, name in found)) or "nothing"
            after = order[-1] if order else f"scan_in[{index}]"
            raise ChainError(f"chain {index}: after {after} the path reaches {names}")
        (kind, name), polarity = next(iter(found.items()))
        inversions += polarity
        if kind == "port":
            if name != f"scan_out[{index}]":
                raise ChainError(f"chain {index} ends on {name}")
            return order, inversions
        if name in seen:
            raise ChainError(f"chain {index} loops at {name}")
        seen.add(name)
        order.append(name)
        # the kit's scan flop drives only QN
        inversions += 1
        net = outputs.get(name)
        if not net:
            raise ChainError(f"chain {index}: {name} has no QN net")


def read_record(path):
    chains = {}
    for line in pathlib.Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 5:
            raise ChainError(f"{path}: cannot read '{line}'")
        index, domain, count, first, last = fields
        unescape = lambda name: name.replace("\\[", "[").replace("\\]", "]")
        chains[int(index)] = (domain, int(count), unescape(first), unescape(last))
    return chains


def bench(chains, out):
    generator = random.Random(7)
    patterns = [generator.getrandbits(PATTERN_BITS) for _ in range(CHAINS)]
    lengths = [len(order) for order, _ in chains]
    inverts = [inversions % 2 for _, inversions in chains]
    cycles = max(lengths) + PATTERN_BITS + 2
    join = lambda values: ", ".join(str(value) for value in values)
    text = f"""`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CHAINS = {CHAINS};
  localparam int BITS = {PATTERN_BITS};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{join(lengths)}}};
  localparam bit INVERT [CHAINS] = '{{{join(inverts)}}};
  localparam logic [BITS-1:0] PATTERN [CHAINS] = '{{{join(f"{PATTERN_BITS}'h{value:016x}" for value in patterns)}}};

  logic         clock = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;
  wire          stim_valid;
  wire  [127:0] stim_data;
  wire          obs_ready;
  wire          log_valid;
  wire  [63:0]  log_data;

  hondara_mtx dut (
    .clk_core(clock),
    .clk_trace(clock),
    .core_rst_n(1'b1),
    .trace_rst_n(1'b1),
    .stim_valid(stim_valid),
    .stim_data(stim_data),
    .stim_ready(1'b0),
    .obs_valid(1'b0),
    .obs_data(128'd0),
    .obs_ready(obs_ready),
    .log_valid(log_valid),
    .log_data(log_data),
    .log_ready(1'b0),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #({PERIOD_NS / 2}) clock = ~clock;

  int early [CHAINS];
  int wrong [CHAINS];
  int first_wrong [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      early[chain] = 0;
      wrong[chain] = 0;
      first_wrong[chain] = -1;
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = (cycle < BITS) ? PATTERN[chain][cycle] : 1'b0;
      end
      @(posedge clock);
      #({PERIOD_NS / 5});
      // after edge cycle+1, the last flop holds the bit shifted in LENGTH edges ago
      for (int chain = 0; chain < CHAINS; chain++) begin
        int shifted;
        shifted = cycle + 1 - LENGTH[chain];
        if (shifted < 0) begin
          if (scan_out[chain] !== 1'bx) early[chain]++;
        end else if (shifted < BITS) begin
          if (scan_out[chain] !== (PATTERN[chain][shifted] ^ INVERT[chain])) begin
            wrong[chain]++;
            if (first_wrong[chain] < 0) first_wrong[chain] = shifted;
          end
        end
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %0d length %0d invert %0d early %0d wrong %0d first_wrong %0d",
               chain, LENGTH[chain], INVERT[chain], early[chain], wrong[chain], first_wrong[chain]);
    end
    $display("SHIFT DONE");
    $finish;
  end
endmodule
"""
    path = out / "scan_shift_tb.sv"
    path.write_text(text)
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--record", help="the stitching record: chain, domain, count, first, last")
    parser.add_argument("--model", action="append", default=[], help="models of macros")
    parser.add_argument("--simulator", required=True, help="command: TOP FILELIST LOG")
    parser.add_argument("--work", required=True, type=pathlib.Path)
    parser.add_argument("--results", required=True)
    parser.add_argument("--timeout", type=int, default=1500)
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)

    try:
        module = netlist.read(args.netlist)
        loads, outputs = connections(module)
        scan_outputs = {bit for bit in netlist.port_bits(module, "output") if bit.startswith("scan_out[")}
        chains = [trace(loads, outputs, scan_outputs, index) for index in range(CHAINS)]
        if args.record:
            record = read_record(args.record)
            for index, (order, _) in enumerate(chains):
                if index not in record:
                    raise ChainError(f"chain {index} is missing from {args.record}")
                _, count, first, last = record[index]
                if (count, first, last) != (len(order), order[0], order[-1]):
                    raise ChainError(f"chain {index}: netlist has {len(order)} flops from {order[0]} "
                                     f"to {order[-1]}, the record {count} from {first} to {last}")
    except (ChainError, ValueError, OSError) as error:
        print(error)
        return result.record(args.results, NAME, False, f"structure: {error}")

    for index, (order, inversions) in enumerate(chains):
        print(f"chain {index}: {len(order)} flops, {inversions} inversions, {order[0]} to {order[-1]}")

    models = cell_models.write_models(args.work / "models", 0.01)
    testbench = bench(chains, args.work)
    filelist = args.work / "files.f"
    filelist.write_text("".join(f"{pathlib.Path(path).resolve()}\n"
                                for path in [*models, *args.model, args.netlist, testbench]))
    log = args.work / "sim.log"
    command = [*shlex.split(args.simulator), "scan_shift_tb", str(filelist), str(log)]
    try:
        run = subprocess.run(command, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return result.record(args.results, NAME, False, f"simulation timed out after {args.timeout} s")
    text = log.read_text() if log.exists() else ""
    rows = re.findall(r"^CHAIN (\d+) length (\d+) invert (\d) early (\d+) wrong (\d+) first_wrong (-?\d+)",
                      text, re.M)
    if run.returncode != 0 or "SHIFT DONE" not in text or len(rows) != CHAINS:
        print(text[-3000:])
        return result.record(args.results, NAME, False, f"simulation did not finish (exit {run.returncode}, see {log})")

    failed = []
    for index, length, _, early, wrong, first_wrong in rows:
        if int(early) or int(wrong):
            failed.append(f"chain {index}: {early} known bits before {length} edges, "
                          f"{wrong} of {PATTERN_BITS} wrong from bit {first_wrong}")
    for line in failed:
        print(line)
    lengths = "/".join(length for _, length, *_ in rows)
    if failed:
        return result.record(args.results, NAME, False, f"{len(failed)} of {CHAINS} chains wrong; " + "; ".join(failed))
    return result.record(args.results, NAME, True, f"8 chains of {lengths} flops shift {PATTERN_BITS} bits")


if __name__ == "__main__":
    sys.exit(main())
