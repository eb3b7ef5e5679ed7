import copy
import json
import os
import subprocess
import tomllib
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
GRADES = {"standard": "", "fast": "_fast"}
PARTITION_PORTS = {"adc_i*": "adc", "adc_q*": "adc", "adc_valid": "adc", "rate_step*": "core", "strobe*": "core",
                   "coef_*": "core", "out_*": "core", "fifo_level*": "core", "running": "core", "slip_*": "core",
                   "scan_in*": "core", "scan_out*": "core"}


def grade_table(grade, tmp_path):
    script = tmp_path / f"grade_{grade}.tcl"
    script.write_text(f"source {ROOT}/constraints/speed_grades.tcl\n"
                      "foreach name {core_period core_setup_uncertainty adc_period adc_setup_uncertainty "
                      "core_port_budget adc_port_budget} { puts \"$name [set $name]\" }\n")
    result = subprocess.run(["tclsh", str(script)], capture_output=True, text=True, check=True,
                            env={**os.environ, "ASRC_GRADE": grade})
    return {name: float(value) for name, value in (line.split() for line in result.stdout.splitlines())}


def load_toml(path):
    with open(path, "rb") as handle:
        return tomllib.load(handle)


def clock_limits(limits):
    return {clock["name"]: clock for clock in limits["timing"]["clock"]}


def grade_mismatches(table, limits, design, ports):
    found = []
    clocks = clock_limits(limits)
    for name, kind in (("core_clk", "core"), ("adc_clk", "adc")):
        limit = clocks.get(name) or clocks[name + "*"]
        if limit["period_ns"] != table[f"{kind}_period"]:
            found.append(f"{name} period {limit['period_ns']} against {table[f'{kind}_period']}")
        if limit["uncertainty_ns"][1] != table[f"{kind}_setup_uncertainty"]:
            found.append(f"{name} setup uncertainty {limit['uncertainty_ns'][1]}")
    for clock in design["clocks"]:
        kind = "core" if clock["port"] == "core_clk" else "adc" if clock["port"].startswith("adc_clk") else None
        if kind and clock["period_ns"] != table[f"{kind}_period"]:
            found.append(f"{clock['port']} bench period {clock['period_ns']}")
    for port in ports:
        kind = PARTITION_PORTS.get(port["name"])
        for key in ("input_ns", "output_ns"):
            if kind and key in port and port[key][1] != table[f"{kind}_port_budget"]:
                found.append(f"{port['name']} {key} {port[key][1]} against {table[f'{kind}_port_budget']}")
    return found


def limits_file(level, suffix):
    return load_toml(ROOT / "signoff" / f"{level}{suffix}.limits.toml")


@pytest.mark.parametrize("grade", GRADES)
@pytest.mark.parametrize("level", ["asrc_stream", "asrc_top"])
def test_grade_agrees_everywhere(level, grade, tmp_path):
    suffix = GRADES[grade]
    config = load_toml(ROOT / "signoff" / f"{level}{suffix}.toml")
    design = json.loads((ROOT / "designs" / f"{level}{suffix}.json").read_text())
    ports = config.get("timing", {}).get("port", []) if level == "asrc_stream" else []
    assert grade_mismatches(grade_table(grade, tmp_path), limits_file(level, suffix), design, ports) == []
    modes = config["mode"]
    assert all(mode.get("vars", {}).get("ASRC_GRADE", "standard") == grade for mode in modes)
    if level == "asrc_stream":
        assert {port["name"] for port in ports if "input_ns" in port or "output_ns" in port} == set(PARTITION_PORTS)


def test_wrong_grade_is_caught(tmp_path):
    table = grade_table("fast", tmp_path)
    limits = limits_file("asrc_stream", "_fast")
    design = json.loads((ROOT / "designs" / "asrc_stream_fast.json").read_text())
    config = load_toml(ROOT / "signoff" / "asrc_stream_fast.toml")
    ports = copy.deepcopy(config["timing"]["port"])
    ports[0]["input_ns"] = [0.0, 3.8]
    assert grade_mismatches(grade_table("standard", tmp_path), limits, design, config["timing"]["port"])
    assert grade_mismatches(table, limits, design, ports) == ["adc_i* input_ns 3.8 against 3.5"]


def test_unknown_grade_stops_the_constraints(tmp_path):
    with pytest.raises(subprocess.CalledProcessError):
        grade_table("turbo", tmp_path)


@pytest.mark.parametrize("level", ["asrc_stream", "asrc_top"])
def test_fast_design_differs_only_in_clocks(level):
    standard = json.loads((ROOT / "designs" / f"{level}.json").read_text())
    fast = json.loads((ROOT / "designs" / f"{level}_fast.json").read_text())
    for design in (standard, fast):
        for clock in design["clocks"]:
            clock.pop("period_ns")
            clock.pop("target_ns")
    assert standard == fast
