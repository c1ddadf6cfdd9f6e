import json
import pathlib
import sys

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPOSITORY / "tests"))

import run_bench  # noqa: E402

PASSING = "FIGURE cycles 12509\nBENCH PASS\n- tb/hondara_mtx_tb.sv:2389: Verilog $finish\n"


def test_pass():
    assert run_bench.judge(PASSING, "", 0) == (True, "BENCH PASS")


def test_no_bench_line():
    passed, reason = run_bench.judge("FIGURE cycles 12509\n", "", 0)
    assert not passed and reason == "no BENCH line"


def test_no_output():
    assert not run_bench.judge("", "", 0)[0]


def test_bench_fail_line():
    output = "BENCH FAIL at 812.500 ns: CONTROL reads 0x0001\nBENCH PASS\n"
    passed, reason = run_bench.judge(output, "", 0)
    assert not passed and reason.startswith("BENCH FAIL at 812.500 ns")


def test_pass_not_last():
    passed, reason = run_bench.judge("BENCH PASS\nFIGURE cycles 10\n", "", 0)
    assert not passed and "last line" in reason


def test_error_text():
    stderr = "[1] %Error: tb/hondara_mtx_tb.sv:90: Assertion failed in hondara_mtx_tb\n"
    assert not run_bench.judge(PASSING, stderr, 0)[0]


def test_exit_status():
    passed, reason = run_bench.judge(PASSING, "", 134)
    assert not passed and reason == "exit status 134"


def test_timeout():
    assert not run_bench.judge(PASSING, "", -9, timed_out=True, seconds=40)[0]


def fake_bench(tmp_path, monkeypatch, text, status=0):
    """Lay out a description and a build command that writes a program printing text."""
    monkeypatch.chdir(tmp_path)
    (tmp_path / "cases").mkdir()
    (tmp_path / "cases" / "vectors.hex").write_text("0\n")
    (tmp_path / "sim.f").write_text("top.sv\n")
    (tmp_path / "output.txt").write_text(text)
    description = {
        "files": ["top.sv"],
        "clocks": [{"port": "clk", "period_ns": 1.0}],
        "bench": {"top": "top_tb", "files": [], "data": ["cases/vectors.hex"], "seconds": 10,
                  "plusargs": ["+test=first", "+test=second"]},
    }
    (tmp_path / "design.json").write_text(json.dumps(description))
    program = f"#!/bin/sh\ncat {tmp_path / 'output.txt'}\nexit {status}\n"
    (tmp_path / "program.sh").write_text(program)
    build = f"sh -c 'cp program.sh {{folder}}/{{program}} && chmod +x {{folder}}/{{program}}'"
    return ["--design", "design.json", "--filelist", "sim.f", "--out", "out", "--threads", "2", "--build", build]


def test_whole_pass(tmp_path, monkeypatch):
    assert run_bench.main(fake_bench(tmp_path, monkeypatch, PASSING)) == 0


def test_whole_no_bench_line(tmp_path, monkeypatch, capsys):
    assert run_bench.main(fake_bench(tmp_path, monkeypatch, "FIGURE cycles 10\n")) == 1
    assert "first          FAIL  no BENCH line" in capsys.readouterr().out


def test_whole_bench_fail(tmp_path, monkeypatch, capsys):
    output = "BENCH FAIL at 5.000 ns: verdict count 3, expected 2\nBENCH FAIL: 1 errors\n"
    assert run_bench.main(fake_bench(tmp_path, monkeypatch, output)) == 1
    assert "FAIL  BENCH FAIL at 5.000 ns" in capsys.readouterr().out


def test_whole_exit_status(tmp_path, monkeypatch):
    assert run_bench.main(fake_bench(tmp_path, monkeypatch, PASSING, status=3)) == 1


def test_missing_description(tmp_path, monkeypatch):
    arguments = fake_bench(tmp_path, monkeypatch, PASSING)
    (tmp_path / "design.json").unlink()
    assert run_bench.main(arguments) == 1


def test_build_failure(tmp_path, monkeypatch):
    arguments = fake_bench(tmp_path, monkeypatch, PASSING)
    arguments[-1] = "false"
    assert run_bench.main(arguments) == 1


def test_build_cannot_start(tmp_path, monkeypatch):
    arguments = fake_bench(tmp_path, monkeypatch, PASSING)
    arguments[-1] = str(tmp_path / "no_such_tool")
    assert run_bench.main(arguments) == 1


def test_run_cannot_start(tmp_path, monkeypatch, capsys):
    arguments = fake_bench(tmp_path, monkeypatch, PASSING)
    (tmp_path / "program.sh").write_text("#!/no/such/shell\n")
    assert run_bench.main(arguments) == 1
    assert "cannot start" in capsys.readouterr().out


def test_run_timeout(tmp_path, monkeypatch, capsys):
    arguments = fake_bench(tmp_path, monkeypatch, PASSING)
    description = json.loads((tmp_path / "design.json").read_text())
    description["bench"]["seconds"] = 1
    (tmp_path / "design.json").write_text(json.dumps(description))
    (tmp_path / "program.sh").write_text("#!/bin/sh\nsleep 30\n")
    assert run_bench.main(arguments) == 1
    assert "timed out after 1 s" in capsys.readouterr().out


def test_run_args_ahead_of_plusargs(tmp_path, monkeypatch):
    arguments = fake_bench(tmp_path, monkeypatch, PASSING)
    (tmp_path / "program.sh").write_text('#!/bin/sh\n[ "$1" = "+seed_first" ] || exit 5\n'
                                         f"cat {tmp_path / 'output.txt'}\n")
    assert run_bench.main(arguments + ["--run-args", "+seed_first"]) == 0


def test_simulate_pass(tmp_path, monkeypatch):
    arguments = fake_bench(tmp_path, monkeypatch, PASSING)
    simulator = tmp_path / "simulator.sh"
    simulator.write_text(f"#!/bin/sh\ngrep -q '^/.*top.sv$' \"$2\" || exit 4\ncat {tmp_path / 'output.txt'}\n")
    simulator.chmod(0o755)
    arguments = arguments[:-2] + ["--simulate", f"{simulator} -f {{filelist}} --top {{top}}", "--seconds", "5"]
    assert run_bench.main(arguments) == 0


def test_simulate_fail(tmp_path, monkeypatch, capsys):
    arguments = fake_bench(tmp_path, monkeypatch, "BENCH FAIL at 1.000 ns: answer late\n")
    simulator = tmp_path / "simulator.sh"
    simulator.write_text(f"#!/bin/sh\ncat {tmp_path / 'output.txt'}\n")
    simulator.chmod(0o755)
    arguments = arguments[:-2] + ["--simulate", f"{simulator} -f {{filelist}}"]
    assert run_bench.main(arguments) == 1
    assert "0 of 2 runs passed" in capsys.readouterr().out
