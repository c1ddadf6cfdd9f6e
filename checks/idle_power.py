#!/usr/bin/env python3
import argparse
import itertools
import os
import pathlib
import re
import shlex
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import cell_models  # noqa: E402
import result  # noqa: E402

NAME = "idle_power"
LIMIT_PCT = 15.0
CHECKS = pathlib.Path(__file__).resolve().parent
# the drain from the pause into the idle state is reported beside the judged figure
WINDOWS = {"load": ("load_start_ns", "load_end_ns"), "drain": ("drain_start_ns", "idle_start_ns"),
           "idle": ("idle_start_ns", "idle_end_ns")}
PERIOD_NS = 1.25
PLUSARGS = ["+test=workload", "+period_ns=1.25"]
SCOPE = "power_window/bench/dut"
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")


class CheckError(Exception):
    pass


def run(command, log, timeout, env=None):
    with open(log, "w") as handle:
        try:
            done = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, env=env)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{pathlib.Path(command[0]).name} timed out after {timeout} s (see {log})")
    return done.returncode


def build(args, work):
    # The kit's four-state models run far too slowly here, so the cells come from Liberty.
    models = cell_models.write_liberty_models(work / "models", pathlib.Path(args.platform) / "lib/NLDM")
    sources = [*models, *args.model, args.netlist, *args.bench, CHECKS / "power_window.sv"]
    missing = [str(path) for path in sources if not pathlib.Path(path).is_file()]
    if missing:
        raise CheckError(f"missing {' '.join(missing)}")
    command = ["verilator", "--binary", "--timing", "-j", str(args.threads),
               "--trace-saif", "--trace-underscore", "--top-module", "power_window",
               "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--Mdir", str(work / "obj"), "-o", "sim", *map(str, sources)]
    if run(command, work / "build.log", args.timeout) != 0:
        raise CheckError(f"the bench did not build on the netlist (see {work / 'build.log'})")
    return work / "obj" / "sim"


def figures_of(log):
    text = pathlib.Path(log).read_text()
    figures = {name: float(value) for name, value in re.findall(r"^FIGURE (\w+) ([-\d.]+)", text, re.M)}
    wanted = dict.fromkeys(name for pair in WINDOWS.values() for name in pair)
    missing = [name for name in wanted if name not in figures]
    if missing:
        raise CheckError(f"the workload run prints no {', '.join(missing)}")
    lines = text.splitlines()
    if "BENCH FAIL" in text or not any(line.strip() == "BENCH PASS" for line in lines):
        raise CheckError(f"the workload run did not pass on the netlist (see {log})")
    return figures


def subtract(later, earlier, out):
    """Activity of the design between two times, from two dumps that both start at time 0."""
    lines = []
    with open(later) as late, open(earlier) as early:
        for number, (line, base) in enumerate(itertools.zip_longest(late, early), 1):
            if line is None or base is None:
                raise CheckError(f"{later} and {earlier} differ in length")
            if re.sub(r"\((\w+) \d+\)", r"(\1)", line) != re.sub(r"\((\w+) \d+\)", r"(\1)", base):
                raise CheckError(f"{later} and {earlier} differ at line {number}")
            counts = dict(re.findall(r"\((\w+) (\d+)\)", base))
            lines.append(re.sub(r"\((\w+) (\d+)\)",
                                lambda match: f"({match.group(1)} {int(match.group(2)) - int(counts[match.group(1)])})",
                                line))

    # Only the design is kept: the timing tool reads one top instance.
    header = [line for line in lines[:12] if re.match(r"\((SAIFILE|SAIFVERSION|DIRECTION|DIVIDER|TIMESCALE|DURATION)", line)]
    first = next((index for index, line in enumerate(lines) if line.strip() == "(INSTANCE dut"), None)
    if len(header) != 6 or first is None:
        raise CheckError(f"{later}: no header or no instance dut")
    depth = 0
    for last in range(first, len(lines)):
        text = re.sub(r"\\.", "", lines[last])
        depth += text.count("(") - text.count(")")
        if depth == 0:
            break
    else:
        raise CheckError(f"{later}: instance dut does not end")
    with open(out, "w") as handle:
        handle.writelines(header)
        handle.write(" (INSTANCE power_window\n  (INSTANCE bench\n")
        handle.writelines(lines[first:last + 1])
        handle.write("  )\n )\n)\n")


def simulate(args, work):
    simulator = build(args, work)
    log = work / "bench.log"
    if run([str(simulator), *PLUSARGS], log, args.timeout) != 0:
        raise CheckError(f"the workload run stopped with an error (see {log})")
    figures = figures_of(log)

    # Verilator counts a dump's durations from time 0 whenever it starts, so
    # each window is the difference of two dumps from time 0.
    dumps = {}
    for time in sorted({figures[name] for pair in WINDOWS.values() for name in pair}):
        dump = work / f"to_{time:.0f}.saif"
        dump_log = work / f"to_{time:.0f}.log"
        command = [str(simulator), *PLUSARGS, f"+dump_to_ns={time}", f"+dump_file={dump}"]
        if run(command, dump_log, args.timeout) != 0 or not dump.is_file():
            raise CheckError(f"no activity up to {time:.0f} ns (see {dump_log})")
        dumps[time] = dump
    for window, (start, end) in WINDOWS.items():
        subtract(dumps[figures[end]], dumps[figures[start]], work / f"{window}.saif")
    return log


def power(args, work, window, activity):
    report = work / f"{window}.power.rpt"
    env = dict(os.environ, PLATFORM_DIR=args.platform, CHECK_SDC=args.sdc, CHECK_NETLIST=args.netlist,
               CHECK_SPEF=args.spef or "", CHECK_DEF=args.def_file or "", CHECK_SCOPE=SCOPE,
               CHECK_ACTIVITY=str(activity), CHECK_REPORT=str(report))
    log = work / f"{window}.power.log"
    command = [*shlex.split(args.power_tool), str(CHECKS / "idle_power.tcl")]
    if report.exists():
        report.unlink()
    if run(command, log, args.timeout, env) != 0 or not report.is_file():
        raise CheckError(f"no power report for the {window} window (see {log})")
    rows = {}
    for line in report.read_text().splitlines():
        fields = line.split()
        if fields and fields[0] in GROUPS and len(fields) >= 5:
            try:
                rows[fields[0]] = [float(value) for value in fields[1:5]]
            except ValueError:
                raise CheckError(f"{report}: cannot read '{line}'")
    if set(rows) != set(GROUPS):
        raise CheckError(f"{report}: missing {', '.join(sorted(set(GROUPS) - set(rows)))}")
    text = pathlib.Path(log).read_text()
    annotated = re.search(r"^saif\s+(\d+)", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)", text, re.M)
    if not annotated or not unannotated:
        raise CheckError(f"{log}: no count of annotated pins")
    cells = rows["Total"][3] - rows["Macro"][3] - rows["Pad"][3]
    return cells, rows, (int(annotated.group(1)), int(unannotated.group(1)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", help="parasitics of the routed netlist")
    parser.add_argument("--def", dest="def_file", help="placed layout, for estimated parasitics when there is no SPEF")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--bench", nargs="+", default=[])
    parser.add_argument("--model", action="append", default=[], help="models of macros")
    parser.add_argument("--activity-dir", type=pathlib.Path,
                        help="judge bench.log, load.saif and idle.saif from here instead of running the bench")
    parser.add_argument("--power-tool", help="command that runs idle_power.tcl; default: openroad")
    parser.add_argument("--work", required=True, type=pathlib.Path)
    parser.add_argument("--results", required=True)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1500)
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)
    if not args.power_tool:
        args.power_tool = f"openroad -no_init -no_splash -threads {args.threads} -exit"

    try:
        if args.spef and not pathlib.Path(args.spef).is_file():
            raise CheckError(f"no SPEF at {args.spef}")
        if not args.spef and not (args.def_file and pathlib.Path(args.def_file).is_file()):
            raise CheckError("neither a SPEF nor a placed DEF for the parasitics")
        if args.activity_dir:
            log = args.activity_dir / "bench.log"
            activity = args.activity_dir
        else:
            log = simulate(args, args.work)
            activity = args.work
        figures = figures_of(log)
        powers = {}
        for window in WINDOWS:
            powers[window] = power(args, args.work, window, activity / f"{window}.saif")
    except (CheckError, OSError) as error:
        return result.record(args.results, NAME, False, str(error))

    for window, (start, end) in WINDOWS.items():
        cells, rows, (annotated, unannotated) = powers[window]
        groups = ", ".join(f"{group.lower()} {rows[group][3] * 1e3:.3f}" for group in GROUPS[:3])
        leakage = sum(rows[group][2] for group in GROUPS[:3])
        cycles = (figures[end] - figures[start]) / PERIOD_NS
        print(f"{window}: {figures[start]:.0f} to {figures[end]:.0f} ns ({cycles:.0f} core cycles), "
              f"standard cells {cells * 1e3:.3f} mW "
              f"({groups}; leakage {leakage * 1e6:.1f} uW), SRAMs {rows['Macro'][3] * 1e3:.3f} mW, "
              f"activity read for {annotated} pins, "
              f"{unannotated} without")
    load, idle = powers["load"][0], powers["idle"][0]
    if load <= 0:
        return result.record(args.results, NAME, False, "no standard-cell power under load")
    share = 100.0 * idle / load
    parasitics = "SPEF" if args.spef else "placement estimate"
    drain = powers["drain"][0]
    figure = (f"idle {idle * 1e3:.3f} mW is {share:.1f}% of {load * 1e3:.3f} mW under load "
              f"(limit {LIMIT_PCT:.0f}%, typical corner, {parasitics}); the drain into idle "
              f"takes {drain * 1e3:.3f} mW ({100.0 * drain / load:.1f}%)")
    return result.record(args.results, NAME, share <= LIMIT_PCT, figure)


if __name__ == "__main__":
    sys.exit(main())
