module asrc_output_round
  import asrc_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   read_clear,
  input  logic                   scan_en,
  input  logic                   sum_valid,
  input  logic                   sum_symbol,
  input  logic                   sum_live,
  input  logic [26:0]            sum_i,
  input  logic [26:0]            sum_q,
  output logic [SAMPLE_BITS-1:0] out_i,
  output logic [SAMPLE_BITS-1:0] out_q,
  output logic                   out_valid,
  output logic                   out_symbol
);

  logic [SAMPLE_BITS-1:0] rounded_i;
  logic [SAMPLE_BITS-1:0] rounded_q;
  logic                   hold_clk;

  asrc_round u_round_i (
    .total(sum_i),
    .sample(rounded_i)
  );

  asrc_round u_round_q (
    .total(sum_q),
    .sample(rounded_q)
  );

  always_ff @(posedge core_clk) begin
    if (read_clear) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= sum_valid;
    end
  end

  // sample registers hold between strobes
  asrc_clock_gate u_hold_gate (
    .clk(core_clk),
    .enable(sum_valid | read_clear),
    .scan_en(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (read_clear | ~sum_live) begin
      out_i <= '0;
      out_q <= '0;
    end else begin
      out_i <= rounded_i;
      out_q <= rounded_q;
    end
    if (read_clear) begin
      out_symbol <= 1'b0;
    end else begin
      out_symbol <= sum_symbol;
    end
  end

endmodule
