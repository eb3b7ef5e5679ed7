module asrc_stream
  import asrc_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   adc_clk,
  input  logic                   adc_rst_n,
  input  logic [SAMPLE_BITS-1:0] adc_i,
  input  logic [SAMPLE_BITS-1:0] adc_q,
  input  logic                   adc_valid,
  input  logic [31:0]            rate_step,
  input  logic                   strobe,
  input  logic                   strobe_symbol,
  input  logic [15:0]            strobe_offset,
  input  logic                   coef_req,
  input  logic                   coef_write,
  input  logic [7:0]             coef_phase,
  input  logic [2:0]             coef_tap,
  input  logic [COEF_BITS-1:0]   coef_wdata,
  output logic                   coef_ack,
  output logic [COEF_BITS-1:0]   coef_rdata,
  output logic [SAMPLE_BITS-1:0] out_i,
  output logic [SAMPLE_BITS-1:0] out_q,
  output logic                   out_valid,
  output logic                   out_symbol,
  output logic [8:0]             fifo_level,
  output logic                   running,
  output logic                   slip_empty,
  output logic                   slip_full,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [STREAM_SCAN_CHAINS-1:0] scan_in,
  output logic [STREAM_SCAN_CHAINS-1:0] scan_out
);

  logic                   write_rst_n;
  logic                   write_clear;
  logic                   read_rst_n;
  logic                   read_clear;
  logic                   coef_clear;

  logic [8:0]             write_gray;
  logic [8:0]             read_gray;
  logic                   fifo_write_enable;
  logic [7:0]             fifo_write_address;
  logic [2*SAMPLE_BITS-1:0] fifo_write_data;
  logic                   fifo_read_enable;
  logic [7:0]             fifo_read_address;
  logic [31:0]            fifo_read_data;

  logic                   carry;
  logic                   empty_slip;
  logic                   consume;
  logic [31:0]            phase;
  logic [DELAY_LINE-1:0][2*SAMPLE_BITS-1:0] samples;

  logic                   read_request;
  logic [7:0]             read_index;
  logic                   low_enable;
  logic                   low_write;
  logic [7:0]             low_address;
  logic                   high_enable;
  logic                   high_write;
  logic [7:0]             high_address;
  logic [4*COEF_BITS-1:0] coef_write_data;
  logic [4*COEF_BITS-1:0] coef_write_mask;
  logic [4*COEF_BITS-1:0] low_read_data;
  logic [4*COEF_BITS-1:0] high_read_data;

  logic                   sum_valid;
  logic                   sum_symbol;
  logic                   sum_live;
  logic [26:0]            sum_i;
  logic [26:0]            sum_q;

  // chains are stitched after placement
  assign scan_out = '0;

  asrc_stream_reset u_reset (
    .core_clk(core_clk),
    .adc_clk(adc_clk),
    .core_rst_n(core_rst_n),
    .adc_rst_n(adc_rst_n),
    .test_mode(test_mode),
    .write_rst_n(write_rst_n),
    .write_clear(write_clear),
    .read_rst_n(read_rst_n),
    .read_clear(read_clear),
    .coef_clear(coef_clear)
  );

  // converter side
  asrc_fifo_write u_fifo_write (
    .adc_clk(adc_clk),
    .write_rst_n(write_rst_n),
    .write_clear(write_clear),
    .adc_i(adc_i),
    .adc_q(adc_q),
    .adc_valid(adc_valid),
    .read_gray(read_gray),
    .write_gray(write_gray),
    .ram_write_enable(fifo_write_enable),
    .ram_write_address(fifo_write_address),
    .ram_write_data(fifo_write_data)
  );

  // bits 31:24 are masked off
  asrc_fifo_ram u_fifo (
    .write_clk(adc_clk),
    .write_enable(fifo_write_enable),
    .write_address(fifo_write_address),
    .write_data({8'd0, fifo_write_data}),
    .write_mask(32'h00ff_ffff),
    .read_clk(core_clk),
    .read_enable(fifo_read_enable),
    .read_address(fifo_read_address),
    .read_data(fifo_read_data),
    .scan_en(scan_en)
  );

  // reader and accumulator
  asrc_fifo_read u_fifo_read (
    .core_clk(core_clk),
    .read_rst_n(read_rst_n),
    .read_clear(read_clear),
    .write_gray(write_gray),
    .read_gray(read_gray),
    .carry(carry),
    .running(running),
    .empty_slip(empty_slip),
    .consume(consume),
    .ram_read_enable(fifo_read_enable),
    .ram_read_address(fifo_read_address),
    .fifo_level(fifo_level),
    .slip_empty(slip_empty),
    .slip_full(slip_full)
  );

  asrc_phase u_phase (
    .core_clk(core_clk),
    .read_clear(read_clear),
    .rate_step(rate_step),
    .running(running),
    .empty_slip(empty_slip),
    .carry(carry),
    .phase(phase)
  );

  asrc_delay_line u_delay_line (
    .core_clk(core_clk),
    .read_clear(read_clear),
    .scan_en(scan_en),
    .consume(consume),
    .fifo_word(fifo_read_data[2*SAMPLE_BITS-1:0]),
    .samples(samples)
  );

  // coefficients
  asrc_coef_access u_coef_access (
    .core_clk(core_clk),
    .coef_clear(coef_clear),
    .coef_req(coef_req),
    .coef_write(coef_write),
    .coef_phase(coef_phase),
    .coef_tap(coef_tap),
    .coef_wdata(coef_wdata),
    .coef_ack(coef_ack),
    .coef_rdata(coef_rdata),
    .read_request(read_request),
    .read_index(read_index),
    .low_enable(low_enable),
    .low_write(low_write),
    .low_address(low_address),
    .high_enable(high_enable),
    .high_write(high_write),
    .high_address(high_address),
    .write_data(coef_write_data),
    .write_mask(coef_write_mask),
    .low_read_data(low_read_data),
    .high_read_data(high_read_data)
  );

  asrc_coef_ram u_coef_lo (
    .clk(core_clk),
    .enable(low_enable),
    .write(low_write),
    .address(low_address),
    .write_data(coef_write_data),
    .write_mask(coef_write_mask),
    .read_data(low_read_data),
    .scan_en(scan_en)
  );

  asrc_coef_ram u_coef_hi (
    .clk(core_clk),
    .enable(high_enable),
    .write(high_write),
    .address(high_address),
    .write_data(coef_write_data),
    .write_mask(coef_write_mask),
    .read_data(high_read_data),
    .scan_en(scan_en)
  );

  // interpolation and output
  asrc_interpolator u_interpolator (
    .core_clk(core_clk),
    .read_clear(read_clear),
    .scan_en(scan_en),
    .strobe(strobe),
    .strobe_symbol(strobe_symbol),
    .strobe_offset(strobe_offset),
    .running(running),
    .phase_upper(phase[31:16]),
    .samples(samples),
    .read_request(read_request),
    .read_index(read_index),
    .low_coefficients(low_read_data),
    .high_coefficients(high_read_data),
    .sum_valid(sum_valid),
    .sum_symbol(sum_symbol),
    .sum_live(sum_live),
    .sum_i(sum_i),
    .sum_q(sum_q)
  );

  asrc_output_round u_output_round (
    .core_clk(core_clk),
    .read_clear(read_clear),
    .scan_en(scan_en),
    .sum_valid(sum_valid),
    .sum_symbol(sum_symbol),
    .sum_live(sum_live),
    .sum_i(sum_i),
    .sum_q(sum_q),
    .out_i(out_i),
    .out_q(out_q),
    .out_valid(out_valid),
    .out_symbol(out_symbol)
  );

endmodule
