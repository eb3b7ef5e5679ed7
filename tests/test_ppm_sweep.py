import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPTS = ROOT / "scripts"
sys.path.insert(0, str(SCRIPTS))

import ppm_sweep_cases as cases  # noqa: E402

CASES = ROOT / "tests" / "cases" / "ppm_sweep.csv"
FAILED = ROOT / "tests" / "cases" / "ppm_sweep_failed.txt"


def test_generator_gives_the_committed_list():
    assert CASES.read_text() == cases.render(cases.generate())
    assert CASES.read_text().splitlines()[0] == cases.TITLE


def test_every_bench_run_has_a_kind_or_a_reason():
    runs = cases.bench_runs()
    kinds = {run for run, _, _ in cases.KINDS.values()}
    # a run at offsets of the sweep repeats a kind's run
    swept = {" ".join(word for word in run.split() if not word.startswith(("+adc_ppm=", "+symbol_ppm=")))
             for run in runs if "+adc_ppm=" in run}
    runs = [run for run in runs if "+adc_ppm=" not in run]
    assert swept <= kinds
    assert len(runs) == 24
    assert kinds <= set(runs)
    assert set(runs) == kinds | set(cases.LEFT_OUT)
    assert not kinds & set(cases.LEFT_OUT)


def test_committed_lists_read():
    rows = cases.read_cases(CASES)
    listed = cases.read_failed(FAILED, rows)
    assert len(rows) == len(cases.KINDS) * len(cases.GRADES) * (8 + 1 + cases.DRAWS)
    chosen = cases.select(rows, "signoff", listed)
    assert {row["group"] for row in chosen} <= {"corner", "failed"} | ({"draw"} if listed else set())
    assert len(chosen) == len(cases.KINDS) * len(cases.GRADES) * 9 + sum(name.split(".")[2].startswith("draw-")
                                                                       for name in listed)


def test_offsets_lie_within_the_ranges():
    for row in cases.read_cases(CASES):
        adc = [float(ppm) for ppm in row["adc_ppm"].split(",")]
        limit = cases.ADC_RANGE_PPM + (cases.GRADES[row["grade"]][1] if row["group"] == "failed" else 0.0)
        assert all(abs(ppm) <= limit for ppm in adc)
        assert abs(float(row["symbol_ppm"])) <= cases.SYMBOL_RANGE_PPM


def doctored(tmp_path, old, new):
    text = CASES.read_text()
    assert old in text
    path = tmp_path / "cases.csv"
    path.write_text(text.replace(old, new, 1))
    return path


@pytest.mark.parametrize("old, new, message", [
    (",standard,+period_ns=7.272,+test=workload,", ",standard,+period_ns=7.272,+test=workload,,", "columns"),
    ("workload.standard.draw-2,workload,", "workload.standard.draw-2,workloads,", "unknown kind"),
    ("workload.standard.draw-2,workload,draw,", "workload.standard.draw-2,workload,drawn,", "unknown group"),
    ("+period_ns=7.272,+test=workload,", "+period_ns=7.2,+test=workload,", "grade standard runs at"),
    ("+test=workload,\"57.5,-7.5,27.5,-42.5\"", "+test=workload,\"57.5,-7.5,27.5\"", "4 offsets expected"),
    ("+test=workload,\"57.5,-7.5,27.5,-42.5\"", "+test=workload,\"57.5,-7.5,27.5,x\"", "not a list of numbers"),
    ("+test=workload,\"57.5,-7.5,27.5,-42.5\"", "+test=workload,\"40,-25,10,-60\"", "are not those of failed"),
    ("+test=workload,\"200,200,200,200\",100", "+test=workload,\"250,200,200,200\",100", "beyond 200 ppm"),
    ("+test=workload,\"200,200,200,200\",100", "+test=workload,\"200,200,200,200\",120", "beyond 100 ppm"),
    ("+test=workload,\"-139.7,-76.5,19.9,-182.9\"", "+test=workload,\"-139.7,-76.5,19.9,-182.8\"",
     "are not those of draw"),
    ("ppm.standard.draw-1,ppm,draw,draw-1,", "ppm.standard.draw-1,ppm,draw,draw-x,", "case name"),
])
def test_bad_rows_fail(tmp_path, old, new, message):
    with pytest.raises(cases.CaseError, match=message):
        cases.read_cases(doctored(tmp_path, old, new))


def test_a_list_without_its_title_or_with_a_case_twice_fails(tmp_path):
    lines = CASES.read_text().splitlines()
    untitled = tmp_path / "untitled.csv"
    untitled.write_text("\n".join(lines[1:]) + "\n")
    with pytest.raises(cases.CaseError, match="first line"):
        cases.read_cases(untitled)
    twice = tmp_path / "twice.csv"
    twice.write_text("\n".join(lines + [lines[2]]) + "\n")
    with pytest.raises(cases.CaseError, match="listed twice"):
        cases.read_cases(twice)


def test_an_unknown_failed_case_fails(tmp_path):
    path = tmp_path / "failed.txt"
    path.write_text("# comment\nworkload.fast.draw-99\n")
    with pytest.raises(cases.CaseError, match="no case workload.fast.draw-99"):
        cases.read_failed(path, cases.read_cases(CASES))


def test_the_check_command_fails_on_a_changed_list(tmp_path):
    path = doctored(tmp_path, "workload.standard.draw-2,", "workload.standard.draw-2,")
    assert subprocess.run([sys.executable, SCRIPTS / "ppm_sweep_cases.py", "check", path]).returncode == 0
    path.write_text(path.read_text() + "\n")
    assert subprocess.run([sys.executable, SCRIPTS / "ppm_sweep_cases.py", "check", path],
                          capture_output=True).returncode == 1


# the lock-figure probe's lines of a run with one fault
FIGURES = [f"LOCK FIGURES stream {stream}: locked peak {40 + stream} before acquired, {30 + stream} after" for stream in range(4)] + [
    "LOCK FIGURES fault 0 on stream 2 at cycle 26009, threshold 48: reaches 2x 228, 3x 398, 4x never, peak 190",
    "LOCK FIGURES end: 1 faults"]


# the report on made-up runs of two cases, one of the failed group
def report(tmp_path, status, log, own="40.000, -25.000, 10.000, -60.000 ppm, symbols 0.000", figures=FIGURES):
    rows = [row for row in cases.read_cases(CASES)
            if row["case"] in ("workload.fast.release-1.5", "workload.fast.draw-1")]
    runs = tmp_path / "runs"
    runs.mkdir()
    (runs / "cases.csv").write_text(cases.render(rows))
    for row in rows:
        adc = ", ".join(f"{float(ppm):.3f}" for ppm in row["adc_ppm"].split(","))
        lines = [f"OFFSETS converters {adc} ppm, symbols {float(row['symbol_ppm']):.3f} ppm",
                 f"OFFSETS run's own: converters {own} ppm", "RUN workload"]
        if row["group"] == "draw":
            (runs / f"{row['case']}.status").write_text("0\n")
            (runs / f"{row['case']}.log").write_text("\n".join(lines + ["BENCH PASS"]) + "\n")
            (runs / f"{row['case']}.figures").write_text("\n".join(FIGURES) + "\n")
        elif status is not None:
            (runs / f"{row['case']}.status").write_text(f"{status}\n")
            (runs / f"{row['case']}.log").write_text("\n".join(lines + log) + "\n")
            if figures is not None:
                (runs / f"{row['case']}.figures").write_text("\n".join(figures) + "\n")
    return subprocess.run([sys.executable, SCRIPTS / "ppm_sweep_report.py", runs], capture_output=True, text=True)


def test_report_passes_good_runs(tmp_path):
    result = report(tmp_path, 0, ["BENCH PASS"])
    assert result.returncode == 0, result.stdout
    assert "ppm sweep passed: 2 cases" in result.stdout
    assert "largest while locked, before acquired: 43; worst" in result.stdout
    assert "3x the threshold: reached in 2, within 398 cycles at most" in result.stdout
    assert "4x the threshold: not within the window in 2" in result.stdout


@pytest.mark.parametrize("status, log, verdict", [
    (0, ["ERROR 1.000 ns: workload: streams 1111 not locked", "1 errors", "BENCH FAIL"], "FAILED (1 errors)"),
    (0, ["BENCH PASS", "BENCH FAIL"], "FAILED"),
    (124, ["LOCK workload"], "BROKEN (exit 124, no verdict)"),
    (0, ["LOCK workload"], "BROKEN (exit 0, no verdict)"),
    (2, ["BENCH PASS"], "BROKEN (exit 2"),
    (None, [], "BROKEN (no status or log"),
])
def test_report_fails_bad_runs(tmp_path, status, log, verdict):
    result = report(tmp_path, status, log)
    assert result.returncode == 1
    assert f"ppm case workload.fast.release-1.5: {verdict}" in result.stdout
    assert "ppm case workload.fast.draw-1: passed" in result.stdout


def test_report_fails_a_run_on_other_offsets(tmp_path):
    result = report(tmp_path, 0, ["BENCH PASS"], own="41.000, -25.000, 10.000, -60.000 ppm, symbols 0.000")
    assert result.returncode == 1
    assert "the run's own offsets in the log differ" in result.stdout


@pytest.mark.parametrize("figures, reason", [
    (None, "no lock figures"),
    (FIGURES[1:], "lock figures for streams [1, 2, 3], expected 0 to 3"),
    (FIGURES[:-1], "lock figures: 1 fault lines against end lines []"),
    (FIGURES[:4] + FIGURES[5:], "lock figures: 0 fault lines against end lines [1]"),
    (FIGURES + ["LOCK FIGURES stream 0: locked peak"], "lock figures: unparsed line"),
])
def test_report_fails_a_run_without_its_lock_figures(tmp_path, figures, reason):
    for log in (["BENCH PASS"], ["1 errors", "BENCH FAIL"]):
        folder = tmp_path / str(len(log))
        folder.mkdir()
        result = report(folder, 0, log, figures=figures)
        assert result.returncode == 1
        assert f"ppm case workload.fast.release-1.5: BROKEN ({reason}" in result.stdout
