`timescale 1ns/1ps

module scan_tb;

  `include "chains.svh"

  localparam real PERIOD_NS = 50.0;
  localparam int MARKER_BITS = 8;
  localparam int PATTERN_BITS = 64;
  localparam int SEARCH = LONGEST + 32;
  localparam int FLUSH = SEARCH;
  localparam int SHIFTS = FLUSH + MARKER_BITS + PATTERN_BITS + SEARCH;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [SHIFTS];
  logic [CHAINS-1:0] seen [SHIFTS];

  // device in shift mode, resets held inactive, every clock on one 20 MHz wave
`ifdef ASRC_TOP
  asrc_top dut (
    .core_clk   (clk),
    .core_rst_n (1'b1),
    .adc_clk0   (clk),
    .adc_clk1   (clk),
    .adc_clk2   (clk),
    .adc_clk3   (clk),
    .adc_rst0_n (1'b1),
    .adc_rst1_n (1'b1),
    .adc_rst2_n (1'b1),
    .adc_rst3_n (1'b1),
    .adc0_i     (12'd0),
    .adc0_q     (12'd0),
    .adc0_valid (1'b0),
    .adc1_i     (12'd0),
    .adc1_q     (12'd0),
    .adc1_valid (1'b0),
    .adc2_i     (12'd0),
    .adc2_q     (12'd0),
    .adc2_valid (1'b0),
    .adc3_i     (12'd0),
    .adc3_q     (12'd0),
    .adc3_valid (1'b0),
    .eq_data0   (),
    .eq_data1   (),
    .eq_data2   (),
    .eq_data3   (),
    .eq_valid   (),
    .cfg_clk    (clk),
    .cfg_rst_n  (1'b1),
    .reg_req    (1'b0),
    .reg_write  (1'b0),
    .reg_addr   (12'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (),
    .reg_rdata  (),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  asrc_stream dut (
    .core_clk      (clk),
    .core_rst_n    (1'b1),
    .adc_clk       (clk),
    .adc_rst_n     (1'b1),
    .adc_i         (12'd0),
    .adc_q         (12'd0),
    .adc_valid     (1'b0),
    .rate_step     (32'd0),
    .strobe        (1'b0),
    .strobe_symbol (1'b0),
    .strobe_offset (16'd0),
    .coef_req      (1'b0),
    .coef_write    (1'b0),
    .coef_phase    (8'd0),
    .coef_tap      (3'd0),
    .coef_wdata    (12'd0),
    .coef_ack      (),
    .coef_rdata    (),
    .out_i         (),
    .out_q         (),
    .out_valid     (),
    .out_symbol    (),
    .fifo_level    (),
    .running       (),
    .slip_empty    (),
    .slip_full     (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`endif

  // a zero flush, a marker holding the chain number so that crossed chains fail, then 0011 repeated
  function automatic logic pattern(input int chain, input int shift);
    int marker_bit;
    if (shift < FLUSH)
      return 1'b0;
    marker_bit = shift - FLUSH;
    if (marker_bit == 0 || marker_bit == MARKER_BITS - 1)
      return 1'b1;
    if (marker_bit < MARKER_BITS)
      return chain[MARKER_BITS - 2 - marker_bit];
    return ((marker_bit - MARKER_BITS) % 4) >= 2;
  endfunction

  // a length fits if every later sample is the bit sent that many shifts before, marker first
  function automatic bit shows_pattern(input int chain, input int length, input logic invert);
    for (int shift = FLUSH + length; shift < FLUSH + length + MARKER_BITS; shift++)
      if (seen[shift][chain] !== (sent[shift - length][chain] ^ invert))
        return 0;
    for (int shift = length; shift < SHIFTS; shift++)
      if (seen[shift][chain] !== (sent[shift - length][chain] ^ invert))
        return 0;
    return 1;
  endfunction

  initial begin
    int failures;
    int length;
    logic inverted;

    // shift
    for (int shift = 0; shift < SHIFTS; shift++) begin
      seen[shift] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++)
        sent[shift][chain] = pattern(chain, shift);
      scan_in = sent[shift];
      #(PERIOD_NS / 2.0) clk = 1'b1;
      #(PERIOD_NS / 2.0) clk = 1'b0;
    end

    // measure each chain
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = 0;
      inverted = 1'b0;
      for (int candidate = 1; candidate <= SEARCH && length == 0; candidate++) begin
        if (shows_pattern(chain, candidate, 1'b0)) begin
          length = candidate;
        end else if (shows_pattern(chain, candidate, 1'b1)) begin
          length = candidate;
          inverted = 1'b1;
        end
      end

      if (length == 0) begin
        $error("chain %0d: pattern not seen within %0d shifts, stitched %0d flops", chain, SEARCH, STITCHED[chain]);
        failures++;
      end else if (inverted) begin
        $error("chain %0d: %0d flops, inverted, stitched %0d", chain, length, STITCHED[chain]);
        failures++;
      end else if (length != STITCHED[chain]) begin
        $error("chain %0d: %0d flops, stitched %0d", chain, length, STITCHED[chain]);
        failures++;
      end else begin
        $display("chain %0d: %0d flops", chain, length);
      end
    end

    if (failures == 0)
      $display("scan shift: %0d chains passed", CHAINS);
    else
      $display("scan shift: %0d of %0d chains failed", failures, CHAINS);
    $finish;
  end

endmodule
