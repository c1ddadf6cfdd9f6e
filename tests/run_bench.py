#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import time

PROGRAM = "bench"
BUILD_SECONDS = 3600
ERROR_TEXT = re.compile(r"%Error|%Fatal|Assertion failed|assertion failure|\$error|\$fatal", re.IGNORECASE)


def judge(stdout, stderr, status, timed_out=False, seconds=None):
    """Return (passed, reason) for one run of the bench."""
    if timed_out:
        return False, f"timed out after {seconds} s"

    lines = stdout.splitlines()
    failure = next((line.strip() for line in lines if "BENCH FAIL" in line), None)
    if failure:
        return False, failure

    error = next((line.strip() for line in lines + stderr.splitlines() if ERROR_TEXT.search(line)), None)
    if error:
        return False, error

    if status != 0:
        return False, f"exit status {status}"

    # the simulator's own notes behind $finish start with a dash
    bench_lines = [line.strip() for line in lines if line.strip() and not line.startswith("- ")]
    if not bench_lines:
        return False, "no output"
    if bench_lines[-1] != "BENCH PASS":
        if not any(line.startswith("BENCH") for line in bench_lines):
            return False, "no BENCH line"
        return False, f"last line is not BENCH PASS: {bench_lines[-1][:80]}"
    return True, "BENCH PASS"


def run_name(plusargs, index, taken):
    words = [word.lstrip("+").split("=", 1)[-1] for word in shlex.split(plusargs)]
    name = re.sub(r"[^A-Za-z0-9_.-]+", "_", "_".join(words)) or f"run{index}"
    if name in taken:
        name = f"{name}_{index}"
    taken.add(name)
    return name


def stop_group(process):
    try:
        os.killpg(process.pid, signal.SIGKILL)
    except ProcessLookupError:
        pass


def run_command(command, folder, seconds, stdout_path, stderr_path):
    """Run command in folder and return (status, timed_out, stdout, stderr)."""
    with open(stdout_path, "w") as stdout_file, open(stderr_path, "w") as stderr_file:
        process = subprocess.Popen(command, cwd=folder, stdout=stdout_file, stderr=stderr_file,
                                   stdin=subprocess.DEVNULL, start_new_session=True)
        try:
            status = process.wait(timeout=seconds)
            timed_out = False
        except subprocess.TimeoutExpired:
            stop_group(process)
            status = process.wait()
            timed_out = True
    with open(stdout_path, errors="replace") as stdout_file, open(stderr_path, errors="replace") as stderr_file:
        return status, timed_out, stdout_file.read(), stderr_file.read()


def run_one(program, plusargs, folder, data, seconds):
    os.makedirs(folder)
    # the bench opens its data by the path in the description, so each run gets a copy there
    for path in data:
        os.makedirs(os.path.join(folder, os.path.dirname(path)), exist_ok=True)
        shutil.copyfile(path, os.path.join(folder, path))

    start = time.monotonic()
    try:
        status, timed_out, stdout, stderr = run_command(
            [program] + plusargs, folder, seconds,
            os.path.join(folder, "stdout.log"), os.path.join(folder, "stderr.log"))
    except OSError as error:
        return False, f"cannot start: {error}", time.monotonic() - start
    passed, reason = judge(stdout, stderr, status, timed_out, seconds)
    return passed, reason, time.monotonic() - start


def read_description(path):
    with open(path) as file:
        description = json.load(file)
    bench = description["bench"]
    runs = bench["plusargs"]
    if not runs:
        raise ValueError("no runs in bench.plusargs")
    return description, bench, runs


def listed_files(filelist):
    with open(filelist) as file:
        return [line.strip() for line in file if line.strip() and not line.lstrip().startswith("//")]


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Build the testbench once and run every run of a design description.")
    parser.add_argument("--design", required=True, help="design description (JSON)")
    parser.add_argument("--filelist", required=True, help="compile list of the bench")
    parser.add_argument("--out", required=True, help="build folder")
    way = parser.add_mutually_exclusive_group(required=True)
    way.add_argument("--build",
                     help="build command, with {threads} {top} {timescale} {filelist} {folder} {program}")
    way.add_argument("--simulate",
                     help="command that compiles and runs one run, with {top} {timescale} {filelist} {cache}; "
                          "the first run fills the cache alone")
    parser.add_argument("--run-args", default="", help="arguments ahead of each run's plusargs")
    parser.add_argument("--seconds", type=int, help="time limit of a run, in place of the description's")
    parser.add_argument("--threads", type=int, default=4, help="build threads and runs side by side")
    parser.add_argument("--build-seconds", type=int, default=BUILD_SECONDS)
    options = parser.parse_args(arguments)

    try:
        description, bench, runs = read_description(options.design)
        period = description["clocks"][0]["period_ns"]
        seconds = options.seconds or bench.get("seconds", 600)
        compiled = listed_files(options.filelist)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"bench {options.design}: FAIL, description or file list unusable: {error!r}")
        return 1

    missing = [path for path in description.get("files", []) + bench.get("files", []) if path not in compiled]
    missing += [path for path in bench.get("data", []) if not os.path.isfile(path)]
    if missing:
        print(f"bench {options.design}: FAIL, not in {options.filelist} or not found: {' '.join(missing)}")
        return 1

    build_folder = os.path.join(options.out, "obj")
    run_folder = os.path.join(options.out, "runs")
    for folder in (build_folder, run_folder):
        shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(build_folder)
    start = time.monotonic()
    taken = set()
    names = [run_name(plusargs, index, taken) for index, plusargs in enumerate(runs)]
    extra = shlex.split(options.run_args)

    if options.simulate:
        return simulate_all(options, bench, runs, names, extra, period, seconds, compiled, build_folder,
                            run_folder, start)

    # build
    command = shlex.split(options.build.format(
        threads=options.threads, top=bench["top"], timescale=bench.get("timescale", "1ns/1ps"),
        filelist=options.filelist, folder=build_folder, program=PROGRAM))
    build_log = os.path.join(options.out, "build.log")
    try:
        status, timed_out, stdout, stderr = run_command(command, ".", options.build_seconds,
                                                        build_log, build_log + ".stderr")
        program = os.path.abspath(os.path.join(build_folder, PROGRAM))
        if timed_out:
            reason = f"timed out after {options.build_seconds} s"
        elif status != 0:
            reason = f"exit status {status}"
        elif not os.access(program, os.X_OK):
            reason = f"no program {program}"
        else:
            reason = None
    except OSError as error:
        reason, stdout, stderr = f"cannot start: {error}", "", ""
    build_seconds = time.monotonic() - start
    if reason:
        print(f"build FAIL {reason} {build_seconds:.1f} s, log {build_log}")
        print("".join((stdout + stderr).splitlines(keepends=True)[-20:]), end="")
        return 1
    print(f"build PASS {build_seconds:.1f} s")

    # runs
    commands = [[program] + extra + shlex.split(plusargs) + [f"+period_ns={period}"] for plusargs in runs]
    failed, records = run_all(commands, names, run_folder, bench, seconds, options.threads)
    return summarize(options, period, runs, failed, records, f"build {build_seconds:.1f} s", start)


def run_all(commands, names, run_folder, bench, seconds, threads):
    failed = 0
    records = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=threads) as pool:
        futures = [pool.submit(run_one, command[0], command[1:], os.path.join(run_folder, name),
                               bench.get("data", []), seconds)
                   for name, command in zip(names, commands)]
        for name, future in zip(names, futures):
            passed, reason, run_seconds = future.result()
            failed += not passed
            line = f"{name:<14} {'PASS' if passed else 'FAIL'}  {reason}  {run_seconds:.1f} s"
            records.append(line)
            print(line, flush=True)
    return failed, records


def simulate_all(options, bench, runs, names, extra, period, seconds, compiled, build_folder, run_folder,
                 start):
    """Runs of a simulator that compiles at each call; the first run alone fills its cache."""
    filelist = os.path.abspath(os.path.join(build_folder, "files.f"))
    with open(filelist, "w") as file:
        file.write("".join(os.path.abspath(path) + "\n" for path in compiled))
    prefix = shlex.split(options.simulate.format(
        top=bench["top"], timescale=bench.get("timescale", "1ns/1ps"), filelist=filelist,
        cache=os.path.abspath(os.path.join(build_folder, "cache"))))
    commands = [prefix + extra + shlex.split(plusargs) + [f"+period_ns={period}"] for plusargs in runs]
    failed, records = run_all(commands[:1], names[:1], run_folder, bench, seconds, 1)
    more_failed, more_records = run_all(commands[1:], names[1:], run_folder, bench, seconds, options.threads)
    return summarize(options, period, runs, failed + more_failed, records + more_records, "compiled in runs",
                     start)


def summarize(options, period, runs, failed, records, build_note, start):
    total = time.monotonic() - start
    summary = (f"bench {options.design} at {period} ns: {len(runs) - failed} of {len(runs)} runs passed, "
               f"{build_note}, total {total:.1f} s")
    print(summary)
    with open(os.path.join(options.out, "bench.txt"), "w") as file:
        file.write("\n".join(records + [summary]) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
