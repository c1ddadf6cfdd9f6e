import pathlib
import sys

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPOSITORY / "tests"))

import compare_digests  # noqa: E402

LINE = ("DIGEST stim 9c5a0fa06ee21b58 4029 obs 47b73d2734c745b0 5632 log be172bd70b7d6040 315 "
        "answer 9cedc60c5cb74f97 76\n")
OTHER = LINE.replace("47b73d2734c745b0 5632", "62fa6b73f8b0a0e2 5625")


def lay_out(tmp_path, left_text, right_text, names=("workload", "races")):
    for side, text in (("left", left_text), ("right", right_text)):
        for name in names:
            folder = tmp_path / side / name
            folder.mkdir(parents=True)
            if text is not None:
                (folder / "stdout.log").write_text("FIGURE cycles 10\n" + text + "BENCH PASS\n")
    (tmp_path / "bench.txt").write_text("".join(f"{name:<14} PASS  BENCH PASS  1.0 s\n" for name in names) +
                                        "bench design.json at 1.25 ns: 2 of 2 runs passed, build 1.0 s\n")
    return ["--left", str(tmp_path / "left"), "--right", str(tmp_path / "right"),
            "--runs", str(tmp_path / "bench.txt")]


def test_equal(tmp_path):
    assert compare_digests.main(lay_out(tmp_path, LINE, LINE)) == 0


def test_one_port_differs(tmp_path, capsys):
    assert compare_digests.main(lay_out(tmp_path, LINE, OTHER)) == 1
    assert "obs 5632 beats 47b73d2734c745b0 against 5625 beats" in capsys.readouterr().out


def test_missing_line(tmp_path, capsys):
    assert compare_digests.main(lay_out(tmp_path, LINE, "")) == 1
    assert "no DIGEST line" in capsys.readouterr().out


def test_missing_output(tmp_path, capsys):
    assert compare_digests.main(lay_out(tmp_path, LINE, None)) == 1
    assert "cannot read" in capsys.readouterr().out


def test_two_lines(tmp_path):
    assert compare_digests.main(lay_out(tmp_path, LINE + LINE, LINE + LINE)) == 1


def test_unparsed_line(tmp_path, capsys):
    bad = LINE.replace("9c5a0fa06ee21b58", "9c5a0fa06ee2xxxx")
    assert compare_digests.main(lay_out(tmp_path, bad, bad)) == 1
    assert "unparsed" in capsys.readouterr().out


def test_no_runs_listed(tmp_path):
    arguments = lay_out(tmp_path, LINE, LINE)
    (tmp_path / "bench.txt").write_text("bench design.json at 1.25 ns: build failed\n")
    assert compare_digests.main(arguments) == 1


def test_no_list(tmp_path):
    arguments = lay_out(tmp_path, LINE, LINE)
    (tmp_path / "bench.txt").unlink()
    assert compare_digests.main(arguments) == 1
