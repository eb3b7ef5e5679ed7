import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
SCRIPTS = ROOT / "scripts"

NETLIST = """module block (clk, scan_in, scan_out, data);
 input clk;
 input [0:0] scan_in;
 output [0:0] scan_out;
 input data;
 wire a;
 wire b;
 wire c;
 sg13g2_buf_2 input1 (.A(scan_in[0]),
    .X(a));
 sg13g2_sdfrbpq_1 \\first$_DFF_P_  (.Q(b),
    .CLK(clk),
    .SCD(a),
    .D(data));
 sg13g2_dlygate4sd3_1 hold1 (.A(b),
    .X(c));
 sg13g2_sdfrbpq_1 \\second$_DFF_P_  (.Q(scan_out[0]),
    .CLK(clk),
    .SCD(c),
    .D(b));
endmodule
"""


def run(*args):
    return subprocess.run([sys.executable, *map(str, args)], capture_output=True, text=True)


def chain_list(tmp_path, chains):
    (tmp_path / "block.v").write_text(NETLIST)
    (tmp_path / "chains.txt").write_text(chains)
    return run(SCRIPTS / "scan_chain_list.py", "--netlist", tmp_path / "block.v", "--top", "block",
               "--chains", tmp_path / "chains.txt", "--out", tmp_path / "chains.csv")


def test_scan_chain_list(tmp_path):
    result = chain_list(tmp_path, "chain 0 clk 2 first$_DFF_P_ second$_DFF_P_\n  first$_DFF_P_\n  second$_DFF_P_\n")
    assert result.returncode == 0, result.stdout
    assert (tmp_path / "chains.csv").read_text().splitlines() == [
        "chain,clock,length,scan_in,scan_out", "0,clk,2,scan_in[0],scan_out[0]"]


def test_scan_chain_order_is_checked(tmp_path):
    result = chain_list(tmp_path, "chain 0 clk 2 second$_DFF_P_ first$_DFF_P_\n  second$_DFF_P_\n  first$_DFF_P_\n")
    assert result.returncode == 1
    assert "shifts from" in result.stdout


def test_manifest(tmp_path):
    folder = tmp_path / "level"
    folder.mkdir()
    (folder / "level.v").write_text("module level; endmodule\n")
    (folder / "level.sdc").write_text("create_clock -period 10 [get_ports clk]\n")
    assert run(SCRIPTS / "handoff_manifest.py", "write", folder).returncode == 0
    assert run(SCRIPTS / "handoff_manifest.py", "check", folder).returncode == 0

    manifest = folder / "manifest.csv"
    listed = manifest.read_text()
    line = next(row for row in listed.splitlines() if row.startswith("level.v,"))
    manifest.write_text(listed.replace(line, line[:-4] + "0000"))
    result = run(SCRIPTS / "handoff_manifest.py", "check", folder)
    assert result.returncode == 1
    assert "level.v: checksum differs" in result.stdout

    manifest.write_text(listed)
    (folder / "notes.txt").write_text("late addition\n")
    result = run(SCRIPTS / "handoff_manifest.py", "check", folder)
    assert result.returncode == 1
    assert "notes.txt: not in the manifest" in result.stdout


# one port of each group of the view check, with its setup and hold slack at sign-off
VIEW_PORTS = {
    "adc0_i[0]": ("input", 2.7, 0.35),
    "eq_valid": ("output", 2.1, 0.65),
    "reg_req": ("input", 10.7, 0.37),
    "reg_ack": ("output", 10.6, 0.48),
    "scan_in[0]": ("input", 2.9, 0.38),
    "scan_out[0]": ("output", 2.8, 0.75),
    "core_rst_n": ("input", 0.7, None),
}
VIEW_CORNERS = {"slow_1p08V_125C": (1.08, 125), "typ_1p20V_25C": (1.2, 25), "fast_1p32V_m40C": (1.32, -40)}


def view_check(tmp_path, offsets={}, corners=VIEW_CORNERS, drop=(), unreported=(), signoff_extra=(), view_extra=(),
               options=()):
    """Check a level whose view reads sign-off's slack plus offsets[(corner, check, port)]."""
    tmp_path.mkdir(parents=True, exist_ok=True)
    ports = ["core_clk"] + list(VIEW_PORTS) + [port for port, _ in view_extra if port not in VIEW_PORTS]
    directions = {port: VIEW_PORTS.get(port, ("input",))[0] for port in ports}
    ports = list(dict.fromkeys(ports))
    (tmp_path / "level.v").write_text(
        "module level (" + ", ".join(ports) + ");\n"
        + "".join(f" {directions[port]} {port.replace('[0]', '')};\n" if "[" not in port
                  else f" {directions[port]} [0:0] {port.replace('[0]', '')};\n" for port in ports)
        + "endmodule\n")
    (tmp_path / "level.def").write_text("UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 100000 50000 ) ;\n"
                                        "COMPONENTS 0 ;\nEND COMPONENTS\n")
    pins = "".join(f"  PIN {port}\n    DIRECTION {directions[port].upper()} ;\n    PORT\n      LAYER Metal4 ;\n"
                   f"        RECT 0 0 1 1 ;\n    END\n  END {port}\n" for port in ports)
    supplies = "".join(f"  PIN {name}\n    DIRECTION INOUT ;\n    USE {use} ;\n    PORT\n      LAYER TopMetal2 ;\n"
                       f"        RECT 0 0 100 2 ;\n    END\n  END {name}\n" for name, use in (("VDD", "POWER"), ("VSS", "GROUND")))
    obstructions = "".join(f"    LAYER Metal{layer} ;\n      RECT 0 0 100 50 ;\n" for layer in range(1, 6))
    (tmp_path / "level.lef").write_text(f"MACRO level\n  SIZE 100 BY 50 ;\n{pins}{supplies}  OBS\n{obstructions}"
                                        "  END\nEND level\n")
    arguments = []
    for corner, (voltage, temperature) in VIEW_CORNERS.items():
        folder = tmp_path / "signoff" / "timing" / "func" / corner
        folder.mkdir(parents=True)
        liberty = tmp_path / f"level_{corner}.lib"
        liberty.write_text(f"library (level_{corner}) {{\n  nom_voltage : {voltage};\n  nom_temperature : {temperature};\n"
                           "  cell (level) {\n" + "".join(f"    pin ({port}) {{ direction : {directions[port]}; }}\n"
                                                          for port in ports) + "  }\n}\n")
        signoff = ["sdc\tset_timing_derate\t-late\t1.050000"]
        view = ["corner\tcheck\tport\tslack_ns"]
        for port, (direction, setup, hold) in VIEW_PORTS.items():
            for check, delay, slack in (("setup", "max", setup), ("hold", "min", hold)):
                if slack is None or (corner, check, port) in drop:
                    continue
                if direction == "output":
                    signoff.append(f"slack\t{delay}\toutput {check}\t1\t{slack:.6f}\t{port}\tlaunch/Q")
                else:
                    signoff.append(f"slack\t{delay}\t{check}\t0\t{slack:.6f}\tcapture/D\t{port}")
                view.append(f"{corner}\t{check}\t{port}\t{slack + offsets.get((corner, check, port), 0.0):.4f}")
        signoff += list(signoff_extra)
        view += [f"{corner}\tsetup\t{port}\t{slack:.4f}" for port, slack in view_extra]
        if corner not in unreported:
            (folder / "sta.tsv").write_text("\n".join(signoff) + "\n")
        (tmp_path / f"wrapper_{corner}.tsv").write_text("\n".join(view) + "\n")
        if corner in corners:
            arguments += ["--corner", corner, liberty, tmp_path / f"wrapper_{corner}.tsv", folder / "sta.tsv"]
    return run(SCRIPTS / "check_views.py", "--top", "level", "--netlist", tmp_path / "level.v",
               "--def", tmp_path / "level.def", "--lef", tmp_path / "level.lef", *arguments, *options,
               "--table", tmp_path / "view_check.csv")


def test_view_check_is_signed(tmp_path):
    result = view_check(tmp_path, {("slow_1p08V_125C", "setup", "scan_out[0]"): -0.080,
                                   ("fast_1p32V_m40C", "hold", "scan_in[0]"): -0.040,
                                   ("typ_1p20V_25C", "setup", "eq_valid"): 0.015})
    assert result.returncode == 0, result.stdout
    table = (tmp_path / "view_check.csv").read_text().splitlines()
    assert table[0] == "corner,group,check,ports,signoff_ns,view_ns,view_minus_signoff_ns,reading,bound_ns,result"
    assert "slow_1p08V_125C,scan outputs,setup,1,2.8000,2.7200,-0.0800,pessimistic,0.100,met" in table
    assert "typ_1p20V_25C,equalizer outputs,setup,1,2.1000,2.1150,+0.0150,optimistic,0.020,met" in table
    assert len(table) == 1 + 3 * 13


def test_view_check_fails_an_optimistic_view(tmp_path):
    result = view_check(tmp_path, {("slow_1p08V_125C", "setup", "scan_out[0]"): 0.030})
    assert result.returncode == 1
    assert "scan outputs setup 2.8300 ns through the view, 2.8000 ns at sign-off, +0.0300 ns optimistic" in result.stdout


def test_view_check_bounds_the_pessimistic_side(tmp_path):
    result = view_check(tmp_path, {("fast_1p32V_m40C", "hold", "reg_ack"): -0.110,
                                   ("typ_1p20V_25C", "setup", "adc0_i[0]"): -0.060})
    assert result.returncode == 1
    assert "register outputs hold" in result.stdout and "pessimistic beyond 0.100 ns" in result.stdout
    assert "converter inputs setup" in result.stdout and "pessimistic beyond 0.050 ns" in result.stdout


def test_view_check_bounds_the_raw_resets(tmp_path):
    result = view_check(tmp_path / "optimistic", {("slow_1p08V_125C", "setup", "core_rst_n"): 0.030})
    assert result.returncode == 1
    assert "raw resets setup 0.7300 ns through the view, 0.7000 ns at sign-off, +0.0300 ns optimistic" in result.stdout

    result = view_check(tmp_path / "within", {("slow_1p08V_125C", "setup", "core_rst_n"): -0.052})
    assert result.returncode == 0, result.stdout
    table = (tmp_path / "within" / "view_check.csv").read_text().splitlines()
    assert "slow_1p08V_125C,raw resets,setup,1,0.7000,0.6480,-0.0520,pessimistic,0.055,met" in table

    result = view_check(tmp_path / "pessimistic", {("fast_1p32V_m40C", "setup", "core_rst_n"): -0.060})
    assert result.returncode == 1
    assert "raw resets setup" in result.stdout and "pessimistic beyond 0.055 ns" in result.stdout


def test_view_check_fails_what_is_missing(tmp_path):
    result = view_check(tmp_path / "corner", corners=["slow_1p08V_125C", "fast_1p32V_m40C"])
    assert result.returncode == 1
    assert "typ_1p20V_25C: timed by sign-off, but no view of it is checked" in result.stdout

    result = view_check(tmp_path / "group", drop=[("fast_1p32V_m40C", "hold", "scan_out[0]")])
    assert result.returncode == 1
    assert "fast_1p32V_m40C: scan outputs have no hold slack both at sign-off and through the view" in result.stdout

    result = view_check(tmp_path / "report", unreported=["typ_1p20V_25C"])
    assert result.returncode == 1
    assert "typ_1p20V_25C: no file" in result.stdout


# reg_addr loads under reg_req's enable, so sign-off lists its register under reg_req alone
DOMINATED_SIGNOFF = ["slack\tmax\tsetup\t0\t10.800000\taccess_addr$_DFFE_/D\treg_req"]
DOMINATED = "ports,check,endpoints,start,reason\nreg_addr,setup,access_addr*/D,reg_req,enabled by reg_req\n"


def dominated_check(tmp_path, entries, signoff=DOMINATED_SIGNOFF, view_slack=11.0):
    tmp_path.mkdir(parents=True, exist_ok=True)
    options = []
    if entries is not None:
        (tmp_path / "dominated.csv").write_text(entries)
        options = ["--dominated", tmp_path / "dominated.csv"]
    return view_check(tmp_path, signoff_extra=signoff, view_extra=[("reg_addr[0]", view_slack)], options=options)


def test_view_check_holds_dominated_ports_to_their_entry(tmp_path):
    result = dominated_check(tmp_path / "unlisted", None)
    assert result.returncode == 1
    assert "reg_addr[0] has a setup path through the view and none at sign-off" in result.stdout

    result = dominated_check(tmp_path / "listed", DOMINATED.replace("reg_addr,", "reg_addr*,"))
    assert result.returncode == 0, result.stdout
    assert "slow_1p08V_125C,dominated by reg_req,setup,1,10.8000,11.0000,,not compared,0.050,met" in \
        (tmp_path / "listed" / "view_check.csv").read_text().splitlines()

    result = dominated_check(tmp_path / "below", DOMINATED.replace("reg_addr,", "reg_addr*,"), view_slack=10.7)
    assert result.returncode == 1
    assert "below sign-off's worst 10.8000 ns at access_addr*/D" in result.stdout

    other = DOMINATED_SIGNOFF + ["slack\tmax\tsetup\t0\t10.900000\taccess_addr$_DFFE_1/D\tcapture/Q"]
    result = dominated_check(tmp_path / "other", DOMINATED.replace("reg_addr,", "reg_addr*,"), signoff=other)
    assert result.returncode == 1
    assert "endpoints access_addr*/D also start at capture/Q" in result.stdout

    result = dominated_check(tmp_path / "unused", DOMINATED.replace("reg_addr,", "reg_addr*,")
                             + "reg_wdata*,setup,access_addr*/D,reg_req,no such port\n")
    assert result.returncode == 1
    assert "dominated entry reg_wdata*" in result.stdout


LEF = """MACRO block
  CLASS BLOCK ;
  SIZE 10.0 BY 20.0 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1.0 0 1.2 0.72 ;
    END
  END clk
END block
"""


def lef_pins(tmp_path, command, lef_text, table):
    lef = tmp_path / "block.lef"
    lef.write_text(lef_text)
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "lef_pins.py"), command, str(lef), "--table", str(table)],
                          capture_output=True, text=True)


def test_lef_pins_hold_outline_and_shapes(tmp_path):
    table = tmp_path / "pins.csv"
    assert lef_pins(tmp_path, "write", LEF, table).returncode == 0
    assert lef_pins(tmp_path, "compare", LEF, table).returncode == 0
    moved = lef_pins(tmp_path, "compare", LEF.replace("RECT  1.0 0 1.2", "RECT  1.4 0 1.6"), table)
    assert moved.returncode != 0 and "lacks clk INPUT SIGNAL Metal4 1.000" in moved.stdout
    layer = lef_pins(tmp_path, "compare", LEF.replace("LAYER Metal4", "LAYER Metal3"), table)
    assert layer.returncode != 0
    taller = lef_pins(tmp_path, "compare", LEF.replace("SIZE 10.0 BY 20.0", "SIZE 10.0 BY 21.0"), table)
    assert taller.returncode != 0 and "outline" in taller.stdout


def manifest_compare(tmp_path, reasons):
    import hashlib
    folder = tmp_path / "handoff"
    folder.mkdir(exist_ok=True)
    (folder / "same.v").write_text("same\n")
    (folder / "moved.gds").write_text("new\n")
    sha = hashlib.sha256(b"same\n").hexdigest()
    previous = tmp_path / "previous.csv"
    previous.write_text(f"# an earlier hand-off\nfile,bytes,sha256\nsame.v,5,{sha}\nmoved.gds,4,{'0' * 64}\n"
                        f"changes.csv,10,{'1' * 64}\n")
    table = tmp_path / "reasons.csv"
    table.write_text("file,reason\n" + "".join(f"{name},{reason}\n" for name, reason in reasons.items()))
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "handoff_manifest.py"), "compare", str(folder),
                           "--previous", str(previous), "--reasons", str(table)], capture_output=True, text=True)


def test_manifest_compare_needs_a_reason_for_each_difference(tmp_path):
    assert manifest_compare(tmp_path, {"moved.gds": "routed anew"}).returncode == 0
    missing = manifest_compare(tmp_path, {})
    assert missing.returncode != 0 and "moved.gds: differs" in missing.stdout
    spare = manifest_compare(tmp_path, {"moved.gds": "routed anew", "same.v": "no change"})
    assert spare.returncode != 0 and "same.v: a reason is given" in spare.stdout
