#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys
from collections import Counter, defaultdict
from dataclasses import dataclass, field

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import netlist  # noqa: E402
import result  # noqa: E402

NAME = "hold_buffers"
LIMIT = 350
BETWEEN_LIMIT = 49
HOLD_NAME = re.compile(r"^hold[0-9]+$")
BUFFER = re.compile(r"^(BUFx\w+|HB\dxp67)_ASAP7_75t_(L|SL|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
SCAN_FLOP = re.compile(r"^SDF")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_CELL = re.compile(r"^(BUF|INV|CKINV)")
PASS_CELL = re.compile(r"^(BUF|HB|INV|CKINV)")
SRAM = re.compile(r"^fakeram_256x64$")
CONSTANT = re.compile(r"^\d*'")
KINDS = ("SI", "D", "SE", "SRAM", "gate", "logic", "port")
SHOWN_ERRORS = 50


@dataclass
class Macro:
    name: str
    block: bool = False
    area: float = None
    pins: dict = field(default_factory=dict)


def read_lef(path, macros):
    macro = pin = None
    properties = False
    with open(path) as handle:
        for line in handle:
            words = line.split("#", 1)[0].replace(";", " ").split()
            if not words:
                continue
            if properties or words[0] == "PROPERTYDEFINITIONS":
                properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                continue
            if macro is None:
                if words[0] == "MACRO" and len(words) > 1:
                    macro = Macro(words[1])
                continue
            if words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                elif words[1] == macro.name:
                    macros[macro.name] = macro
                    macro = None
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
            elif pin is not None:
                if words[0] == "DIRECTION" and len(words) > 1:
                    macro.pins[pin] = words[1]
            elif words[0] == "CLASS" and len(words) > 1:
                macro.block = words[1] == "BLOCK"
            elif words[0] == "SIZE" and len(words) > 3 and words[2] == "BY":
                macro.area = float(words[1]) * float(words[3])
    if macro is not None:
        raise ValueError(f"MACRO {macro.name} has no END")


def pin_bits(pin, connection):
    """Pairs of pin bit and net, with the bits of a concatenation numbered from the right."""
    if not isinstance(connection, list):
        return [(pin, connection)]
    width = len(connection)
    bits = []
    for position, net in enumerate(connection):
        if not isinstance(net, str):
            raise ValueError(f"nested concatenation on pin {pin}")
        bits.append((f"{pin}[{width - 1 - position}]", net))
    return bits


def flatten(connection):
    if isinstance(connection, list):
        return [bit for part in connection for bit in flatten(part)]
    return [connection]


def aliases(module):
    """The net that every assigned net stands for."""
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for target, source in module.assigns:
        targets, sources = flatten(target), flatten(source)
        if len(targets) != len(sources) or None in targets or None in sources:
            raise ValueError(f"assign of {target} cannot be split into single bits")
        for left, right in zip(targets, sources):
            if CONSTANT.match(left) or (CONSTANT.match(right) and not re.match(r"^1'[bB][01]$", right)):
                raise ValueError(f"assign {left} = {right} is not a single-bit net or constant")
            left, right = root(left), root(right)
            if left != right:
                if CONSTANT.match(left):
                    left, right = right, left
                parent[left] = right
    return {net: root(net) for net in parent}


def end_kind(cell, macro, pin):
    if macro.block:
        return "SRAM" if SRAM.match(cell) else None
    if CLOCK_GATE.match(cell):
        return "gate"
    if FLOP.match(cell):
        if pin == "SI" and SCAN_FLOP.match(cell):
            return "SI"
        if pin in ("D", "SE"):
            return pin
        return None
    return "logic"


def histogram(counts):
    widest = max(counts.values())
    for length in sorted(counts):
        bar = "#" * max(1, round(50 * counts[length] / widest))
        print(f"  {length:3d} {counts[length]:6d}  {bar}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--results", required=True)
    parser.add_argument("--list", help="file for one line per hold buffer: name, cell, kinds, place in its string, scan hop")
    args = parser.parse_args()

    macros = {}
    for path in args.lef:
        before = len(macros)
        try:
            read_lef(path, macros)
        except (OSError, ValueError) as error:
            return result.record(args.results, NAME, False, f"cannot read {path}: {error}")
        if len(macros) == before:
            return result.record(args.results, NAME, False, f"no MACRO in {path}")

    try:
        module = netlist.read(args.netlist)
        alias = aliases(module)
    except (OSError, ValueError) as error:
        return result.record(args.results, NAME, False, f"cannot read {args.netlist}: {error}")

    errors = []
    drivers = defaultdict(list)
    loads = defaultdict(list)
    for port in netlist.port_bits(module, "input"):
        drivers[alias.get(port, port)].append(f"input {port}")
    for port in netlist.port_bits(module, "output"):
        loads[alias.get(port, port)].append(("port", port, None))
    for port in netlist.port_bits(module, "inout"):
        errors.append(f"inout port {port} is not handled")

    # connectivity from the pin directions of the LEF
    cells = {}
    input_pins = {}
    holds = {}
    cell_count = 0
    cell_area = 0.0
    macro_count = 0
    for instance in module.instances:
        macro = macros.get(instance.cell)
        if macro is None:
            errors.append(f"{instance.name}: cell {instance.cell} is in no LEF")
            continue
        cells[instance.name] = instance.cell
        if macro.block:
            macro_count += 1
        elif not PHYSICAL.match(instance.cell):
            if macro.area is None:
                errors.append(f"{instance.cell} has no SIZE in the LEF")
            else:
                cell_count += 1
                cell_area += macro.area

        inputs, outputs = [], []
        input_pins[instance.name] = {}
        for pin, connection in instance.pins.items():
            try:
                bits = pin_bits(pin, connection)
            except ValueError as error:
                errors.append(f"{instance.name}: {error}")
                continue
            for bit, net in bits:
                direction = macro.pins.get(bit)
                if direction not in ("INPUT", "OUTPUT"):
                    state = "not in the LEF" if direction is None else f"{direction}, which is not handled"
                    errors.append(f"{instance.name}: pin {bit} of {instance.cell} is {state}")
                    continue
                if net is not None and not CONSTANT.match(net):
                    net = alias.get(net, net)
                (inputs if direction == "INPUT" else outputs).append(net)
                if direction == "INPUT":
                    input_pins[instance.name][bit] = net
                if net is None or CONSTANT.match(net):
                    continue
                if direction == "OUTPUT":
                    drivers[net].append(instance.name)
                else:
                    loads[net].append((instance.name, bit, instance.cell))

        if HOLD_NAME.match(instance.name):
            signal_pins = [pin for pin, direction in macro.pins.items() if direction in ("INPUT", "OUTPUT")]
            if not BUFFER.match(instance.cell) or len(signal_pins) != 2:
                errors.append(f"{instance.name} is a {instance.cell}, not a one-input buffer")
            elif len(inputs) != 1 or len(outputs) != 1 or outputs[0] is None or inputs[0] is None:
                errors.append(f"{instance.name}: input or output of its {instance.cell} is not connected")
            else:
                holds[instance.name] = (inputs[0], outputs[0])

    for net, sources in drivers.items():
        if len(sources) > 1:
            errors.append(f"net {net} has {len(sources)} drivers: {', '.join(sources[:4])}")

    # each hold buffer's place in its string, counted from the first one
    depth = {}
    feeder = {}
    for name, (source, sink) in holds.items():
        if not CONSTANT.match(source) and not drivers.get(source):
            errors.append(f"{name}: no driver found for its input net {source}")
        elif drivers[source] and drivers[source][0] in holds:
            feeder[name] = drivers[source][0]
        if not loads.get(sink):
            errors.append(f"{name}: its output net {sink} has no load")
    for name in holds:
        path = []
        current = name
        while current not in depth and current in feeder and current not in path:
            path.append(current)
            current = feeder[current]
        if current in path:
            errors.append(f"{name}: hold buffers in a loop through {current}")
            depth.update((step, 0) for step in path)
            continue
        depth.setdefault(current, 1)
        for step in reversed(path):
            depth[step] = depth[feeder[step]] + 1

    # ends of every string, from the last hold buffers back
    kinds = {}
    captures = {}
    lengths = Counter()
    longest = (0, None, None)
    for name in sorted(holds, key=lambda item: -depth[item]):
        reached = set()
        captured = set()
        for load in loads.get(holds[name][1], []):
            if load[0] in holds:
                reached |= kinds.get(load[0], set())
                captured |= captures.get(load[0], set())
                continue
            if load[0] == "port":
                kind, end = "port", load[1]
            else:
                instance, pin, cell = load
                kind, end = end_kind(cell, macros[cell], pin), f"{instance}/{pin}"
                if kind is None:
                    errors.append(f"{name} reaches {end} of {cell}, which is no kind of end")
                    continue
                if kind == "SI":
                    captured.add(instance)
            reached.add(kind)
            lengths[depth[name]] += 1
            if depth[name] > longest[0]:
                longest = (depth[name], name, end)
        kinds[name] = reached
        captures[name] = captured

    # the first clock gate above a clock pin, or the clock port where no gate is
    subtree_of = {}

    def subtree(flop):
        net = input_pins.get(flop, {}).get("CLK")
        path = []
        while net not in subtree_of:
            if net is None or CONSTANT.match(net):
                raise ValueError(f"the clock of {flop} is not connected to a clock")
            if net in path:
                raise ValueError(f"the clock of {flop} runs in a loop through {net}")
            path.append(net)
            source = drivers.get(net)
            if not source:
                raise ValueError(f"the clock of {flop} reaches net {net}, which has no driver")
            source = source[0]
            cell = cells.get(source)
            if source.startswith("input "):
                found = f"port {source[6:]}"
            elif cell is None:
                raise ValueError(f"the clock of {flop} passes {source}, whose cell is in no LEF")
            elif CLOCK_GATE.match(cell):
                found = source
            elif CLOCK_CELL.match(cell) and len(input_pins[source]) == 1:
                net = next(iter(input_pins[source].values()))
                continue
            else:
                raise ValueError(f"the clock of {flop} passes {source}, a {cell}, which is no buffer, inverter or clock gate")
            subtree_of[net] = found
            break
        for step in path:
            subtree_of[step] = subtree_of[net]
        return subtree_of[net]

    def launch(name):
        net = holds[name][0]
        for _ in range(len(cells) + 1):
            source = drivers.get(net)
            if not source:
                raise ValueError(f"the scan hop through {name} starts at net {net}, which has no driver")
            source = source[0]
            cell = cells.get(source)
            if source.startswith("input "):
                return None
            if cell is None:
                raise ValueError(f"the scan hop through {name} passes {source}, whose cell is in no LEF")
            if FLOP.match(cell):
                return source
            if not (PASS_CELL.match(cell) and len(input_pins[source]) == 1):
                raise ValueError(f"the scan hop through {name} starts at {source}, a {cell}, not at a register or a port")
            net = next(iter(input_pins[source].values()))
        raise ValueError(f"the scan hop through {name} runs in a loop")

    # shift hops of the SI strings, within or between gate subtrees
    hops = {}
    pairs = Counter()
    for name in sorted(holds):
        if kinds.get(name) != {"SI"}:
            continue
        try:
            flop = launch(name)
            if flop is None:
                hops[name] = "port"
                continue
            start = subtree(flop)
            ends = {subtree(capture) for capture in captures[name]}
        except ValueError as error:
            errors.append(str(error))
            continue
        if ends == {start}:
            hops[name] = "within"
        else:
            hops[name] = "between"
            for end in sorted(ends - {start}):
                pairs[(start, end)] += 1
    hop_counts = Counter(hops.values())

    by_kind = Counter()
    mixes = Counter()
    for name, reached in kinds.items():
        if len(reached) == 1:
            by_kind[next(iter(reached))] += 1
        elif len(reached) > 1:
            by_kind["mixed"] += 1
            mixes["+".join(kind for kind in KINDS if kind in reached)] += 1
    if args.list:
        with open(args.list, "w") as handle:
            for name in sorted(holds):
                reached = "+".join(kind for kind in KINDS if kind in kinds.get(name, ()))
                handle.write(f"{name}\t{cells[name]}\t{reached}\t{depth[name]}\t{hops.get(name, '-')}\n")
    by_cell = Counter(cells[name] for name in holds)
    hold_area = sum(macros[cells[name]].area or 0.0 for name in holds)

    print(f"netlist {args.netlist}: {len(module.instances)} instances, {macro_count} macros")
    print(f"standard cells (no tap, fill, decap or macro): {cell_count}, {cell_area:.2f} um2")
    share = 100.0 * hold_area / cell_area if cell_area else 0.0
    print(f"hold buffers: {len(holds)}, {hold_area:.2f} um2 ({share:.1f}% of the standard-cell area)")
    print("by kind of end served:")
    for kind in KINDS + ("mixed",):
        print(f"  {kind:6s} {by_kind[kind]:6d}")
    for mix, count in mixes.most_common():
        print(f"  mixed {mix}: {count}")
    print(f"SI by shift hop: {hop_counts['within']} within a gate subtree, {hop_counts['between']} between gate subtrees, "
          f"{hop_counts['port']} from a scan_in port")
    mixed_scan = sum(1 for name in holds if "SI" in kinds.get(name, ()) and len(kinds[name]) > 1)
    if mixed_scan:
        print(f"  {mixed_scan} mixed hold buffers with SI ends are not split by hop")
    if pairs:
        print("between subtrees, by launching and capturing subtree:")
        for (start, end), count in pairs.most_common(20):
            print(f"  {count:6d}  {start} -> {end}")
        if len(pairs) > 20:
            print(f"  and {len(pairs) - 20} more pairs")
    print("by cell:")
    for cell, count in sorted(by_cell.items(), key=lambda item: (-item[1], item[0])):
        print(f"  {cell:22s} {count:6d}")
    firsts = sum(1 for name in holds if depth[name] == 1)
    print(f"strings: {firsts} first hold buffers, {sum(lengths.values())} ends")
    if lengths:
        print("ends by hold buffers in series:")
        histogram(lengths)
        chain = [longest[1]]
        while chain[-1] in feeder and len(chain) <= longest[0]:
            chain.append(feeder[chain[-1]])
        print(f"longest: {longest[0]} in series, {' -> '.join(reversed(chain))} -> {longest[2]}")

    if errors:
        for error in errors[:SHOWN_ERRORS]:
            print(f"error: {error}")
        if len(errors) > SHOWN_ERRORS:
            print(f"error: {len(errors) - SHOWN_ERRORS} more")
        more = f" (and {len(errors) - 1} more errors)" if len(errors) > 1 else ""
        return result.record(args.results, NAME, False, errors[0] + more)
    if not holds:
        return result.record(args.results, NAME, False, f"no hold buffer (hold<N>) in {args.netlist}")

    counts = [f"{by_kind['SI']} SI ({hop_counts['between']} between gate subtrees, limit {BETWEEN_LIMIT})"]
    counts += [f"{by_kind[kind]} {kind}" for kind in KINDS[1:] + ("mixed",) if by_kind[kind]]
    figure = f"{len(holds)} hold buffers (limit {LIMIT}): {', '.join(counts)}"
    passed = len(holds) <= LIMIT and hop_counts["between"] <= BETWEEN_LIMIT
    return result.record(args.results, NAME, passed, figure)


if __name__ == "__main__":
    sys.exit(main())
