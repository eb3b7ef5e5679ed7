import csv
import hashlib
import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCHEDULE = ROOT / "flow" / "skew_schedule.csv"
sys.path.insert(0, str(ROOT / "scripts"))

from check_schedule import (  # noqa: E402
    GRADES, OFFSET_LIMIT_NS, ScheduleError, read_schedule, read_table, write_grade_table)


def tcl_entries(path, grade):
    script = (f"source {ROOT}/flow/skew.tcl\n"
              f"foreach entry [read_schedule {path} {grade}] {{ puts [join [lrange $entry 0 2] ,] }}\n")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode or result.stderr:
        raise ScheduleError(result.stderr.strip())
    return [tuple(line.split(",")) for line in result.stdout.splitlines()]


def tcl_fails(path, grade, folder):
    script = folder / "read_schedule.tcl"
    script.write_text(f"source {ROOT}/flow/skew.tcl\nread_schedule {path} {grade}\n")
    return subprocess.run(["tclsh", str(script)], capture_output=True, text=True).returncode != 0


def release_digest(name):
    with open(ROOT / "tests" / "handoff" / "release_1.4" / "asrc_stream.csv", newline="") as stream:
        return next(row for row in csv.reader(stream) if row[0] == name)[2]


@pytest.mark.parametrize("grade", GRADES)
def test_grades_are_the_constraints_grades(grade):
    result = subprocess.run(["tclsh", str(ROOT / "constraints" / "speed_grades.tcl")], capture_output=True,
                            env={**os.environ, "ASRC_GRADE": grade})
    assert result.returncode == 0


@pytest.mark.parametrize("grade", GRADES)
def test_both_readers_agree(grade):
    python = [(entry["pattern"], entry["clock"], entry["offset_text"]) for entry in read_schedule(SCHEDULE, grade)]
    assert python == tcl_entries(SCHEDULE, grade)
    assert all(abs(entry["offset"]) <= OFFSET_LIMIT_NS for entry in read_schedule(SCHEDULE, grade))


def test_standard_grade_is_the_release_schedule(tmp_path):
    # the hand-off gives the grade's entries in the earlier table's form
    table = tmp_path / "skew_schedule.csv"
    write_grade_table(read_schedule(SCHEDULE, "standard"), table)
    assert hashlib.sha256(table.read_bytes()).hexdigest() == release_digest("skew_schedule.csv")


def test_default_grade_comes_from_the_environment():
    for grade in GRADES:
        script = f"source {ROOT}/flow/skew.tcl\nputs [llength [read_schedule {SCHEDULE}]]\n"
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True,
                                env={**os.environ, "ASRC_GRADE": grade})
        assert int(result.stdout) == len(read_schedule(SCHEDULE, grade))


BREAKAGES = {
    "header without grade": lambda lines: [lines[0].replace("grade,", "", 1)] + [line.split(",", 1)[1] for line in lines[1:]],
    "offset not a number": lambda lines: lines[:1] + [lines[1].replace(",-1.0,", ",early,")] + lines[2:],
    "row cut short": lambda lines: lines[:1] + [",".join(lines[1].split(",")[:4])] + lines[2:],
    "empty sinks": lambda lines: lines[:1] + [lines[1].replace("u_fifo.u_ram/B_CLK", "", 1)] + lines[2:],
    "entry twice": lambda lines: lines + [lines[1]],
    "unknown grade": lambda lines: lines + ["turbo" + lines[1][lines[1].index(","):]],
    "a grade without rows": lambda lines: [line for line in lines if not line.startswith("fast,")],
}


@pytest.mark.parametrize("breakage", BREAKAGES)
def test_malformed_table_fails(breakage, tmp_path):
    lines = SCHEDULE.read_text().splitlines()
    broken = tmp_path / "skew_schedule.csv"
    broken.write_text("\n".join(BREAKAGES[breakage](lines)) + "\n")
    with pytest.raises(ScheduleError):
        read_table(broken)
    if breakage == "a grade without rows":
        assert tcl_fails(broken, "fast", tmp_path)
    elif breakage != "unknown grade":
        assert tcl_fails(broken, "standard", tmp_path)


def test_unknown_grade_is_refused(tmp_path):
    with pytest.raises(ScheduleError):
        read_schedule(SCHEDULE, "turbo")
    assert tcl_fails(SCHEDULE, "turbo", tmp_path)
