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
