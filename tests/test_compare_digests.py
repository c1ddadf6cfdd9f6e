import json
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
    description = {"bench": {"plusargs": [f"+test={name}" for name in names]}}
    (tmp_path / "design.json").write_text(json.dumps(description))
    return ["--left", str(tmp_path / "left"), "--right", str(tmp_path / "right"),
            "--design", str(tmp_path / "design.json")]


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
    (tmp_path / "design.json").write_text('{"bench": {"plusargs": []}}')
    assert compare_digests.main(arguments) == 1


def test_no_description(tmp_path):
    arguments = lay_out(tmp_path, LINE, LINE)
    (tmp_path / "design.json").unlink()
    assert compare_digests.main(arguments) == 1


def test_named_paths(tmp_path):
    arguments = lay_out(tmp_path, LINE, LINE)
    for name in ("workload", "races"):
        (tmp_path / f"run.test={name}.log").write_text(LINE)
    arguments[3] = str(tmp_path / "run.test={name}.log")
    assert compare_digests.main(arguments) == 0
    (tmp_path / "run.test=races.log").write_text(OTHER)
    assert compare_digests.main(arguments) == 1
