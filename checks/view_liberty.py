#!/usr/bin/env python3
import argparse
import bisect
import gzip
import os
import pathlib
import re
import shlex
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import result  # noqa: E402

NAME = "view_liberty"
HERE = pathlib.Path(__file__).resolve().parent
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class CheckError(Exception):
    pass


# Liberty

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups if group.kind == kind and (name is None or group.args[:1] == [name])]


def read_liberty(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    words = TOKEN.findall(text)
    root = Group("file", [])
    stack = [root]
    index = 0
    while index < len(words):
        word = words[index]
        if word == "}":
            stack.pop()
            index += 1
        elif word == ";" or index + 1 >= len(words):
            index += 1
        elif words[index + 1] == ":":
            end = words.index(";", index)
            stack[-1].attrs[word] = " ".join(words[index + 2:end]).strip('"')
            index = end + 1
        elif words[index + 1] == "(":
            close = words.index(")", index)
            args = [value.strip('"') for value in words[index + 2:close] if value != ","]
            if close + 1 < len(words) and words[close + 1] == "{":
                group = Group(word, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index = close + 2
            else:
                stack[-1].attrs.setdefault(word, args)
                index = close + 1
        else:
            index += 1
    libraries = root.find("library")
    if not libraries:
        raise CheckError(f"{path}: no library")
    return libraries[0]


def interpolate(axis, values, point):
    """Linear between the two nearest entries, and beyond the ends along the last two."""
    if len(axis) == 1:
        return values[0]
    at = min(max(bisect.bisect_left(axis, point), 1), len(axis) - 1)
    low, high = axis[at - 1], axis[at]
    return values[at - 1] + (values[at] - values[at - 1]) * (point - low) / (high - low)


def lookup(library, table, **point):
    """A table's value at the named variables, such as related_pin_transition."""
    values = [[float(value) for value in row.split(",")] for row in table.attrs["values"]]
    if table.args[0] == "scalar":
        return values[0][0]
    template = library.find("lu_table_template", table.args[0])
    if not template:
        raise CheckError(f"no template {table.args[0]}")
    template = template[0]
    axes = []
    for number in ("1", "2"):
        variable = template.attrs.get(f"variable_{number}")
        if variable:
            index = table.attrs.get(f"index_{number}", template.attrs.get(f"index_{number}"))
            axes.append((variable, [float(value) for value in index[0].split(",")]))
    if len(axes) == 1:
        return interpolate(axes[0][1], values[0], point[axes[0][0]])
    rows = [interpolate(axes[1][1], row, point[axes[1][0]]) for row in values]
    return interpolate(axes[0][1], rows, point[axes[0][0]])


def model_pins(library):
    cells = library.find("cell")
    if len(cells) != 1:
        raise CheckError(f"{len(cells)} cells in the model, one expected")
    pins = {}
    stack = [cells[0]]
    while stack:
        group = stack.pop()
        for child in group.groups:
            if child.kind == "pin":
                pins[child.args[0]] = child
            elif child.kind == "bus":
                stack.append(child)
    return pins


def arcs(pin, clock, kinds):
    return [arc for arc in pin.find("timing")
            if arc.attrs.get("timing_type") in kinds and arc.attrs.get("related_pin", clock) == clock]


def model_check(library, pin, clock, kind, edge):
    """Setup or hold time at ideal edges; the worst over the pin's arcs of that kind."""
    values = []
    for arc in arcs(pin, clock, {f"{kind}_rising"}):
        for table in arc.find(f"{edge}_constraint"):
            values.append(lookup(library, table, related_pin_transition=0.0, constrained_pin_transition=0.0))
    return max(values) if values else None


def model_delay(library, pin, clock, edge, load, late):
    """Clock-to-output at an ideal clock edge and the given load. A timer takes the
    latest of a pin's arcs for late paths and the earliest for early ones."""
    values = []
    total = load + float(pin.attrs.get("capacitance", 0.0))
    for arc in arcs(pin, clock, {"rising_edge"}):
        for table in arc.find(f"cell_{edge}"):
            values.append(lookup(library, table, input_net_transition=0.0, total_output_net_capacitance=total))
    if not values:
        return None
    return max(values) if late else min(values)


def model_tree(library, pin, edge, late):
    kind = "max_clock_tree_path" if late else "min_clock_tree_path"
    values = [lookup(library, table, input_net_transition=0.0)
              for arc in pin.find("timing") if arc.attrs.get("timing_type") == kind
              for table in arc.find(f"cell_{edge}")]
    return values[0] if values else None


# flat timing

def spef_for(items, corner):
    found = ""
    for item in items:
        name, equals, path = item.partition("=")
        if not equals:
            found = found or item
        elif name == corner:
            found = path
    return found


def run_timer(args, corner, report):
    env = dict(os.environ, PLATFORM_DIR=args.platform, VIEW_CORNER=corner, VIEW_REPORT=str(report),
               VIEW_DEF=args.def_file, VIEW_SPEF=spef_for(args.spef, corner), VIEW_SDC=args.sdc, VIEW_LOAD=str(args.load),
               VIEW_INPUTS=" ".join(args.inputs), VIEW_OUTPUTS=" ".join(args.outputs), VIEW_CLOCKS=" ".join(args.clocks))
    log = report.with_suffix(".log")
    with open(log, "w") as handle:
        done = subprocess.run(shlex.split(args.timer) + [str(HERE / "view_liberty.tcl")], env=env,
                              stdout=handle, stderr=subprocess.STDOUT)
    if done.returncode != 0 or not report.is_file():
        tail = log.read_text().strip().splitlines()[-3:]
        raise CheckError(f"timer stopped at {corner} (exit {done.returncode}): {' / '.join(tail)}")


def sections(path):
    parts = re.split(r"^#### (.*)$", pathlib.Path(path).read_text(), flags=re.M)
    return dict(zip(parts[1::2], parts[2::2]))


def number(pattern, text, what):
    match = re.search(pattern, text, re.M)
    if not match:
        raise CheckError(f"no {what} in the report")
    return float(match.group(1))


def flat_path(text, port, kind):
    """Setup or hold time of an input, or the clock-to-output of an output, at ideal edges."""
    if "No paths found" in text or "Startpoint" not in text:
        return None
    edges = [float(value) for value in re.findall(r"^\s*(?:[-\d.]+\s+)?([-\d.]+)\s+clock \S+ \((?:rise|fall) edge\)", text, re.M)]
    arrival = number(r"^\s*([-\d.]+)\s+data arrival time", text, "data arrival time")
    if kind == "output":
        return arrival - edges[0]
    required = number(r"^\s*([-\d.]+)\s+data required time", text, "data required time")
    at_port = number(rf"^\s*[-\d.]+\s+([-\d.]+)\s+[v^]\s+{re.escape(port)} \(in\)", text, f"arrival at {port}")
    capture = edges[1] if len(edges) > 1 else edges[0]
    path_type = re.search(r"^Path Type: (\w+)", text, re.M).group(1)
    if path_type == "max":
        return (arrival - at_port) - (required - capture)
    return (required - capture) - (arrival - at_port)


def flat_latency(text, edge):
    """Earliest and latest latency over the clock's pins, from the latency report."""
    block = re.search(rf"^{edge} -> {edge}\s*\n(.*?)latency", text, re.M | re.S)
    if not block:
        return None
    line = re.search(r"^\s*([-\d.]+)\s+([-\d.]+)\s+latency", text[block.start():], re.M)
    return (float(line.group(1)), float(line.group(2))) if line else None


def clock_of(text):
    match = re.search(r"clocked by (\S+?)\)", text)
    return match.group(1) if match else None


def compare(args, corner, library, report):
    pins = model_pins(library)
    found = sections(report)
    rows = []

    def row(what, flat, model):
        if flat is None and model is None:
            return
        if flat is None or model is None:
            rows.append((what, flat, model, None))
            return
        rows.append((what, flat, model, model - flat))

    for port in args.inputs:
        for edge in ("rise", "fall"):
            for delay, kind in (("max", "setup"), ("min", "hold")):
                text = found.get(f"derated input {port} {edge} {delay}", "")
                flat = flat_path(text, port, "input")
                clock = clock_of(text)
                model = model_check(library, pins[port], clock, kind, edge) if port in pins and clock else None
                row(f"{port} {kind} {edge}", flat, model)
    for port in args.outputs:
        for edge in ("rise", "fall"):
            for delay, late in (("max", True), ("min", False)):
                text = found.get(f"plain output {port} {edge} {delay}", "")
                flat = flat_path(text, port, "output")
                clock = clock_of(text)
                model = model_delay(library, pins[port], clock, edge, args.load, late) if port in pins and clock else None
                row(f"{port} {'late' if late else 'early'} {edge}", flat, model)
    for clock in args.clocks:
        text = found.get(f"plain clock {clock}", "")
        for edge in ("rise", "fall"):
            latency = flat_latency(text, edge)
            for late in (False, True):
                flat = latency[1 if late else 0] if latency else None
                model = model_tree(library, pins[clock], edge, late) if clock in pins else None
                row(f"{clock} {'latest' if late else 'earliest'} insertion {edge}", flat, model)
    # a listed port with neither a flat path nor a model arc would pass unseen
    for port in args.inputs + args.outputs + args.clocks:
        if not any(what.split()[0] == port for what, *_ in rows):
            rows.append((f"{port} any", None, None, None))
    means = {name.split()[1]: name.split()[2] for name in found if name.startswith("mean ")}
    return rows, means


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", action="append", required=True, help="CORNER=FILE, as SS=hondara_mtx_slow.lib")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", action="append", default=[],
                        help="FILE for every corner or CORNER=FILE; without one, parasitics are estimated from the placement")
    parser.add_argument("--sdc", required=True, help="the constraints that the models were written from")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--timer", required=True, help="the layout tool's batch command")
    parser.add_argument("--inputs", nargs="+", required=True)
    parser.add_argument("--outputs", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--load", type=float, default=10.0, help="output load in fF")
    parser.add_argument("--tolerance", type=float, default=2.0, help="in ps")
    parser.add_argument("--work", required=True)
    parser.add_argument("--results", required=True)
    args = parser.parse_args()
    # make passes each list as one word, so that the brackets stay unexpanded
    for name in ("inputs", "outputs", "clocks"):
        setattr(args, name, [port for item in getattr(args, name) for port in item.split()])

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    faults = []
    worst = {}
    try:
        for item in args.model:
            corner, _, path = item.partition("=")
            if not pathlib.Path(path).is_file():
                raise CheckError(f"no model at {path}")
            spef = spef_for(args.spef, corner)
            for needed in (args.def_file, args.sdc) + ((spef,) if spef else ()):
                if not pathlib.Path(needed).is_file():
                    raise CheckError(f"no file {needed}")
            library = read_liberty(path)
            report = work / f"flat.{corner}.txt"
            run_timer(args, corner, report)
            rows, means = compare(args, corner, library, report)
            for clock, mean in sorted(means.items()):
                print(f"{corner} {clock}: mean register clock arrival {float(mean):.1f} ps" if mean != "none"
                      else f"{corner} {clock}: no mean register clock arrival")
            for what, flat, model, difference in rows:
                shown = lambda value: "none" if value is None else f"{value:.1f} ps"
                print(f"{corner} {what}: flat {shown(flat)}, model {shown(model)}, difference {shown(difference)}")
                if difference is None:
                    missing = "no flat path or model arc" if flat is None and model is None else \
                        "no model arc" if model is None else "no flat path"
                    faults.append(f"{corner} {what}: {missing}")
                elif abs(difference) > args.tolerance:
                    faults.append(f"{corner} {what} {model:.1f} ps in the model, {flat:.1f} ps flat")
                else:
                    worst[corner] = max(worst.get(corner, 0.0), abs(difference))
    except (OSError, CheckError, ValueError, KeyError, IndexError, AttributeError) as error:
        figure = str(error) if isinstance(error, (OSError, CheckError)) else f"{type(error).__name__}: {error}"
        return result.record(args.results, NAME, False, figure)

    corners = ", ".join(f"{corner} within {value:.1f} ps" for corner, value in sorted(worst.items()))
    checked = f"{len(args.inputs)} inputs, {len(args.outputs)} outputs, {len(args.clocks)} clocks"
    if faults:
        shown = "; ".join(faults[:4]) + (f"; {len(faults) - 4} more" if len(faults) > 4 else "")
        return result.record(args.results, NAME, False, f"{shown} (limit {args.tolerance:g} ps; {checked})")
    return result.record(args.results, NAME, True, f"{corners} (limit {args.tolerance:g} ps; {checked})")


if __name__ == "__main__":
    sys.exit(main())
