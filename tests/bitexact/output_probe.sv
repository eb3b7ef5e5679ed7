`timescale 1ns/1ps

// A probe writes a line at a rising core_clk edge when any port differs from
// its last line, and once more at the end of the run, to the file that
// +bitexact_out names. Lines are stamped with the count of rising core_clk
// edges, so that runs at other clock periods compare cycle by cycle.

module bitexact_top_probe
  import asrc_pkg::*;
(
  input logic                       core_clk,
  input logic [23:0]                eq_data0,
  input logic [23:0]                eq_data1,
  input logic [23:0]                eq_data2,
  input logic [23:0]                eq_data3,
  input logic                       eq_valid,
  input logic                       reg_ack,
  input logic [31:0]                reg_rdata,
  input logic [TOP_SCAN_CHAINS-1:0] scan_out
);

  int file;
  bit started;
  longint cycle = 0;
  logic [$bits({eq_data0, eq_data1, eq_data2, eq_data3, eq_valid, reg_ack, reg_rdata, scan_out})-1:0] last;

  function automatic string line();
    return $sformatf("%0d %h %h %h %h %b %b %h %h", cycle, eq_data0, eq_data1, eq_data2, eq_data3,
                     eq_valid, reg_ack, reg_rdata, scan_out);
  endfunction

  initial begin
    string name;
    if ($value$plusargs("bitexact_out=%s", name)) begin
      file = $fopen(name, "w");
      if (file == 0)
        $fatal(1, "output probe: cannot write %s", name);
      $fdisplay(file, "cycle eq_data0 eq_data1 eq_data2 eq_data3 eq_valid reg_ack reg_rdata scan_out");
    end
  end

  always @(posedge core_clk) begin
    cycle++;
    if (file != 0 && (!started || {eq_data0, eq_data1, eq_data2, eq_data3, eq_valid, reg_ack, reg_rdata, scan_out} !== last)) begin
      $fdisplay(file, line());
      last = {eq_data0, eq_data1, eq_data2, eq_data3, eq_valid, reg_ack, reg_rdata, scan_out};
      started = 1'b1;
    end
  end

  final
    if (file != 0) begin
      $fdisplay(file, "final %s", line());
      $fclose(file);
    end

endmodule

module bitexact_stream_probe
  import asrc_pkg::*;
(
  input logic                          core_clk,
  input logic                          coef_ack,
  input logic [COEF_BITS-1:0]          coef_rdata,
  input logic [SAMPLE_BITS-1:0]        out_i,
  input logic [SAMPLE_BITS-1:0]        out_q,
  input logic                          out_valid,
  input logic                          out_symbol,
  input logic [8:0]                    fifo_level,
  input logic                          running,
  input logic                          slip_empty,
  input logic                          slip_full,
  input logic [STREAM_SCAN_CHAINS-1:0] scan_out
);

  int file;
  bit started;
  longint cycle = 0;
  logic [$bits({coef_ack, coef_rdata, out_i, out_q, out_valid, out_symbol, fifo_level, running, slip_empty,
                slip_full, scan_out})-1:0] last;

  function automatic string line();
    return $sformatf("%0d %b %h %h %h %b %b %h %b %b %b %h", cycle, coef_ack, coef_rdata, out_i, out_q,
                     out_valid, out_symbol, fifo_level, running, slip_empty, slip_full, scan_out);
  endfunction

  // the file name ends with the partition's instance name
  initial begin
    string name;
    string path;
    int dots [$];
    if ($value$plusargs("bitexact_out=%s", name)) begin
      path = $sformatf("%m");
      for (int index = 0; index < path.len(); index++)
        if (path[index] == ".")
          dots.push_back(index);
      name = {name, ".", path.substr(dots[dots.size() - 2] + 1, dots[dots.size() - 1] - 1)};
      file = $fopen(name, "w");
      if (file == 0)
        $fatal(1, "output probe: cannot write %s", name);
      $fdisplay(file, "cycle coef_ack coef_rdata out_i out_q out_valid out_symbol fifo_level running slip_empty slip_full scan_out");
    end
  end

  always @(posedge core_clk) begin
    cycle++;
    if (file != 0 && (!started || {coef_ack, coef_rdata, out_i, out_q, out_valid, out_symbol, fifo_level, running,
                                   slip_empty, slip_full, scan_out} !== last)) begin
      $fdisplay(file, line());
      last = {coef_ack, coef_rdata, out_i, out_q, out_valid, out_symbol, fifo_level, running, slip_empty, slip_full,
              scan_out};
      started = 1'b1;
    end
  end

  final
    if (file != 0) begin
      $fdisplay(file, "final %s", line());
      $fclose(file);
    end

endmodule

bind asrc_top bitexact_top_probe u_bitexact_probe (
  .core_clk  (core_clk),
  .eq_data0  (eq_data0),
  .eq_data1  (eq_data1),
  .eq_data2  (eq_data2),
  .eq_data3  (eq_data3),
  .eq_valid  (eq_valid),
  .reg_ack   (reg_ack),
  .reg_rdata (reg_rdata),
  .scan_out  (scan_out)
);

bind asrc_stream bitexact_stream_probe u_bitexact_probe (
  .core_clk   (core_clk),
  .coef_ack   (coef_ack),
  .coef_rdata (coef_rdata),
  .out_i      (out_i),
  .out_q      (out_q),
  .out_valid  (out_valid),
  .out_symbol (out_symbol),
  .fifo_level (fifo_level),
  .running    (running),
  .slip_empty (slip_empty),
  .slip_full  (slip_full),
  .scan_out   (scan_out)
);
