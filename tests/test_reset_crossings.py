import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "reset_crossings.py"

LIBERTY = """
library (tiny) {
  type (pair) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
    downto : true;
  }
  cell (inv) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "!A"; }
  }
  cell (mux) {
    pin (A0) { direction : input; }
    pin (A1) { direction : input; }
    pin (S) { direction : input; }
    pin (X) { direction : output; function : "(!S*A0)+(S*A1)"; }
  }
  cell (tiehi) {
    pin (H) { direction : output; function : "1"; }
  }
  cell (dffr) {
    ff (IQ,IQN) {
      clocked_on : "CLK";
      next_state : "D";
      clear : "RESET_B'";
    }
    pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    pin (RESET_B) { direction : input; }
    pin (Q) { direction : output; function : "IQ"; }
  }
  cell (dff) {
    ff (IQ,IQN) {
      clocked_on : "CLK";
      next_state : "D";
    }
    pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    pin (Q) { direction : output; function : "IQ"; }
  }
  cell (and2) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (X) { direction : output; function : "A*B"; }
  }
  cell (icg) {
    clock_gating_integrated_cell : "latch_posedge";
    latch (IQ,IQN) {
      enable : "CLK'";
      data_in : "GATE";
    }
    pin (CLK) { direction : input; clock_gate_clock_pin : true; }
    pin (GATE) { direction : input; clock_gate_enable_pin : true; }
    pin (GCLK) { direction : output; }
  }
  cell (ramport) {
    memory () {
      type : ram;
      address_width : 1;
      word_width : 1;
    }
    pin (A_CLK) { direction : input; clock : "true"; }
    pin (A_WEN) { direction : input; }
    pin (A_ADDR) { direction : input; }
    pin (A_DOUT) { direction : output; }
  }
  cell (ram) {
    memory () {
      type : ram;
      address_width : 2;
      word_width : 1;
    }
    pin (CLK) { direction : input; clock : "true"; }
    bus (ADDR) {
      bus_type : pair;
      direction : input;
    }
    pin (DOUT) { direction : output; }
  }
}
"""

LEAF = """
module leaf (clk, rst_n, d, q);
  input clk;
  input rst_n;
  input [1:0] d;
  output q;
  wire \\mid[0] ;
  dffr \\hold$_DFF_PN0_  ( .CLK(clk), .D(\\mid[0] ), .RESET_B(rst_n), .Q(q) );
  inv u_inv ( .A(d[0]), .Y(\\mid[0] ) );
endmodule
"""

# the synchronizer's last flop clears a_reg, so its root is cfg_rst_n through test_mode's bypass
TOP = """
module top (clk, core_rst_n, cfg_rst_n, test_mode, data, out, ram_out);
  input clk;
  input core_rst_n;
  input cfg_rst_n;
  input test_mode;
  input data;
  output out;
  output ram_out;
  wire sync_q, root, a_q, high;
  wire [1:0] bus;
  tiehi u_tie ( .H(high) );
  dffr \\u_reset.released$_DFF_PN0_  ( .CLK(clk), .D(high), .RESET_B(cfg_rst_n), .Q(sync_q) );
  mux u_bypass ( .A0(sync_q), .A1(cfg_rst_n), .S(test_mode), .X(root) );
  dffr \\a_reg[0]$_DFF_PN0_  ( .CLK(clk), .D(data), .RESET_B(root), .Q(a_q) );
  assign bus = { 1'b0, a_q };
  leaf u_leaf ( .clk(clk), .rst_n(LEAF_RESET), .d(bus), .q(out) );
  RAM_CELL
endmodule
"""

RAM = "ram u_ram ( .CLK(clk), .ADDR({ a_q, 1'b1 }), .DOUT(ram_out) );"


def run(tmp_path, top, first_stages=None, leaf=LEAF, held=None, late=None):
    (tmp_path / "tiny.lib").write_text(LIBERTY)
    (tmp_path / "top.v").write_text(top)
    (tmp_path / "leaf.v").write_text(leaf)
    command = [sys.executable, str(SCRIPT), "--top", "top", "--netlist", str(tmp_path / "top.v"),
               "--netlist", str(tmp_path / "leaf.v"), "--liberty", str(tmp_path / "tiny.lib"),
               "--reset", "core_rst_n", "--reset", "cfg_rst_n", "--static", "test_mode=0",
               "--report", str(tmp_path / "report.txt")]
    if first_stages is not None:
        (tmp_path / "first.csv").write_text(first_stages)
        command += ["--first-stage", str(tmp_path / "first.csv")]
    if held is not None:
        (tmp_path / "held.csv").write_text(held)
        command += ["--held", str(tmp_path / "held.csv")]
    if late is not None:
        (tmp_path / "late.csv").write_text(late)
        command += ["--late", str(tmp_path / "late.csv")]
    return subprocess.run(command, capture_output=True, text=True)


def design(leaf_reset="root", ram=""):
    return TOP.replace("LEAF_RESET", leaf_reset).replace("RAM_CELL", ram)


def test_same_reset_passes(tmp_path):
    result = run(tmp_path, design())
    assert result.returncode == 0, result.stdout + result.stderr
    assert "0 crossing paths" in result.stdout
    assert "{cfg_rst_n} 3" in (tmp_path / "report.txt").read_text()


def test_foreign_reset_fails(tmp_path):
    result = run(tmp_path, design(leaf_reset="core_rst_n", ram=RAM))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "crossing {cfg_rst_n} a_reg[0] -> u_leaf.hold held by {core_rst_n} pin D" in result.stdout
    assert "crossing {cfg_rst_n} a_reg[0] -> u_ram held by {none} pin ADDR[1]" in result.stdout
    assert "a_reg[0] -> u_leaf.hold D" in (tmp_path / "report.txt").read_text()


def test_listed_first_stage_passes(tmp_path):
    listed = "instance,reason\nu_leaf.ho*,\"first flop of a synchronizer, tested\"\n"
    result = run(tmp_path, design(leaf_reset="core_rst_n"), listed)
    assert result.returncode == 0, result.stdout + result.stderr
    report = (tmp_path / "report.txt").read_text()
    assert "u_leaf.ho*: 1 matched" in report
    assert "excused: a_reg[0] {cfg_rst_n} -> u_leaf.hold D" in report


def test_unmatched_first_stage_fails(tmp_path):
    listed = "instance,reason\nu_leaf.hold,synchronizer\nu_missing.stage,synchronizer\n"
    result = run(tmp_path, design(leaf_reset="core_rst_n"), listed)
    assert result.returncode == 1
    assert "entry u_missing.stage matches no storage element" in result.stdout


def test_unknown_cell_fails(tmp_path):
    result = run(tmp_path, design(), leaf=LEAF.replace("inv u_inv", "nand9 u_inv"))
    assert result.returncode == 2
    assert "nand9 (u_leaf.u_inv" in result.stderr


def test_unparsed_construct_fails(tmp_path):
    result = run(tmp_path, design().replace("assign bus = { 1'b0, a_q };", "assign bus = { 1'b0, a_q & data };"))
    assert result.returncode == 2
    assert "top.v:16: unexpected \"&\"" in result.stderr
    result = run(tmp_path, design(), leaf=LEAF.replace("endmodule", "reg spare;\nendmodule"))
    assert result.returncode == 2
    assert "leaf.v:10: construct not understood: \"reg\"" in result.stderr


def test_bus_width_mismatch_fails(tmp_path):
    result = run(tmp_path, design().replace(".d(bus)", ".d(a_q)"))
    assert result.returncode == 2
    assert "1 bits connected to a 2-bit port" in result.stderr


# a_reg takes the core reset asynchronously; clear_n registers that reset, so seq and seq2
# take it synchronously, and pipe, without a reset, passes its value only to seq2
MEMBERS = """
module top (clk, core_rst_n, cfg_rst_n, test_mode, data, out, spare);
  input clk;
  input core_rst_n;
  input cfg_rst_n;
  input test_mode;
  input data;
  output out;
  output spare;
  wire high, core_n, a_q, clear_n, sync_d, seq_q, pipe_q, pipe_d, gated, cfg_q;
  tiehi u_tie ( .H(high) );
  dffr \\u_core_reset.released$_DFF_PN0_  ( .CLK(clk), .D(high), .RESET_B(core_rst_n), .Q(core_n) );
  dffr \\a_reg$_DFF_PN0_  ( .CLK(clk), .D(data), .RESET_B(core_n), .Q(a_q) );
  dff \\clear_n$_DFF_P_  ( .CLK(clk), .D(core_n), .Q(clear_n) );
  and2 u_and ( .A(a_q), .B(clear_n), .X(sync_d) );
  dff \\seq$_DFF_P_  ( .CLK(gated), .D(sync_d), .Q(seq_q) );
  dff \\pipe$_DFF_P_  ( .CLK(clk), .D(a_q), .Q(pipe_q) );
  and2 u_and2 ( .A(pipe_q), .B(clear_n), .X(pipe_d) );
  dff \\seq2$_DFF_P_  ( .CLK(clk), .D(pipe_d), .Q(out) );
  icg \\u_gate.u_cell  ( .CLK(clk), .GATE(a_q), .GCLK(gated) );
  EXTRA
endmodule
"""

# a register of the cfg reset alone on the gated clock
CFG_ON_GATE = "dffr \\\\cfg_reg$_DFF_PN0_  ( .CLK(gated), .D(data), .RESET_B(cfg_rst_n), .Q(cfg_q) );"
PIPE_TO_PORT = "assign spare = pipe_q;"


def members(extra=""):
    return MEMBERS.replace("EXTRA", extra)


def test_synchronous_clear_pipeline_and_gate_pass(tmp_path):
    result = run(tmp_path, members())
    assert result.returncode == 0, result.stdout + result.stderr
    assert "0 crossing paths" in result.stdout


def test_gate_of_a_foreign_register_fails(tmp_path):
    result = run(tmp_path, members(CFG_ON_GATE))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "crossing {core_rst_n} a_reg -> u_gate.u_cell held by {none} pin GATE" in result.stdout


def test_pipeline_to_port_fails_unless_held(tmp_path):
    result = run(tmp_path, members(PIPE_TO_PORT))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "crossing {core_rst_n} a_reg -> pipe held by {none} pin D" in result.stdout
    held = "instance,resets,reason\npipe,core_rst_n,read only while the core runs\n"
    result = run(tmp_path, members(PIPE_TO_PORT), held=held)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "pipe: {core_rst_n}, 1 matched" in (tmp_path / "report.txt").read_text()
    held += "missing,core_rst_n,nothing\n"
    result = run(tmp_path, members(PIPE_TO_PORT), held=held)
    assert result.returncode == 1
    assert "entry missing matches no storage element" in result.stdout
    result = run(tmp_path, members(PIPE_TO_PORT), held="instance,resets,reason\npipe,adc_rst_n,no such reset\n")
    assert result.returncode == 2
    assert "adc_rst_n is not a reset" in result.stderr


# value takes a_reg on the core reset's registered clear, so a reset that asserts at the edge
# that loads it can leave it caught between old and reset bits
LATE = """
module top (clk, core_rst_n, cfg_rst_n, test_mode, data, out);
  input clk;
  input core_rst_n;
  input cfg_rst_n;
  input test_mode;
  input data;
  output out;
  wire high, core_n, a_q, clear_n, value_d, value_q, stage_d, stage_q, reply_d, ram_q, low;
  tiehi u_tie ( .H(high) );
  dffr \\u_core_reset.released$_DFF_PN0_  ( .CLK(clk), .D(high), .RESET_B(core_rst_n), .Q(core_n) );
  dffr \\a_reg$_DFF_PN0_  ( .CLK(clk), .D(data), .RESET_B(core_n), .Q(a_q) );
  dff \\clear_n$_DFF_P_  ( .CLK(clk), .D(core_n), .Q(clear_n) );
  and2 u_value ( .A(a_q), .B(clear_n), .X(value_d) );
  dff \\value$_DFF_P_  ( .CLK(clk), .D(value_d), .Q(value_q) );
  REPLY
endmodule
"""

# straight to a register of the cfg reset, through a second stage, through it to a register
# that the clear gates, and into an SRAM port that only reads or one that writes
REPLY_DIRECT = "dffr \\reply$_DFF_PN0_  ( .CLK(clk), .D(value_q), .RESET_B(cfg_rst_n), .Q(out) );"
STAGE = ("and2 u_stage ( .A(value_q), .B(clear_n), .X(stage_d) );\n"
         "  dff \\stage$_DFF_P_  ( .CLK(clk), .D(stage_d), .Q(stage_q) );\n  ")
REPLY_STAGED = STAGE + "dffr \\reply$_DFF_PN0_  ( .CLK(clk), .D(stage_q), .RESET_B(cfg_rst_n), .Q(out) );"
REPLY_GATED = (STAGE + "and2 u_reply ( .A(stage_q), .B(clear_n), .X(reply_d) );\n"
               "  dffr \\reply$_DFF_PN0_  ( .CLK(clk), .D(reply_d), .RESET_B(cfg_rst_n), .Q(out) );")
RAM_READ = ("assign low = 1'b0;\n"
            "  ramport u_ram ( .A_CLK(clk), .A_WEN(low), .A_ADDR(value_q), .A_DOUT(ram_q) );\n"
            "  and2 u_after ( .A(ram_q), .B(clear_n), .X(reply_d) );\n"
            "  dff \\after$_DFF_P_  ( .CLK(clk), .D(reply_d), .Q(out) );")


def late(reply):
    return LATE.replace("REPLY", reply)


def test_caught_value_passed_on_fails(tmp_path):
    result = run(tmp_path, late(REPLY_DIRECT))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "0 crossing paths" in result.stdout
    assert "late crossing {core_rst_n} a_reg caught by value -> reply at edge 1 (1 paths)" in result.stdout
    result = run(tmp_path, late(REPLY_STAGED))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "late crossing {core_rst_n} a_reg caught by stage -> reply at edge 2 (1 paths)" in result.stdout


def test_second_stage_under_the_clear_passes(tmp_path):
    result = run(tmp_path, late(REPLY_GATED))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "0 late crossing paths" in result.stdout


def test_sram_read_port_takes_a_caught_address_on(tmp_path):
    result = run(tmp_path, late(RAM_READ))
    assert result.returncode == 0, result.stdout + result.stderr
    result = run(tmp_path, late(RAM_READ.replace(".D(reply_d)", ".D(ram_q)")))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "late crossing {core_rst_n} a_reg caught by u_ram -> after at edge 2 (1 paths)" in result.stdout
    result = run(tmp_path, late(RAM_READ.replace(".A_WEN(low)", ".A_WEN(data)")))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "late crossing {core_rst_n} a_reg caught by value -> u_ram at edge 1 (1 paths)" in result.stdout


def test_late_entries(tmp_path):
    header = "instance,resets,kind,reason\n"
    result = run(tmp_path, late(REPLY_DIRECT), late=header + "rep*,core_rst_n,accepted,read only after the reset\n")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "rep*: {core_rst_n}, accepted, 1 paths" in (tmp_path / "report.txt").read_text()
    result = run(tmp_path, late(REPLY_DIRECT), late=header + "reply,core_rst_n,open,not mended\n")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "open, listed: late crossing {core_rst_n} a_reg caught by value -> reply" in result.stdout
    result = run(tmp_path, late(REPLY_GATED), late=header + "reply,core_rst_n,open,not mended\n")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "entry reply matches no storage element" in result.stdout
    result = run(tmp_path, late(REPLY_DIRECT), late=header + "reply,cfg_rst_n,accepted,other reset\n")
    assert result.returncode == 1, result.stdout + result.stderr
    result = run(tmp_path, late(REPLY_DIRECT), late=header + "reply,core_rst_n,waived,no such kind\n")
    assert result.returncode == 2
    assert 'the kind must be "accepted" or "open"' in result.stderr
