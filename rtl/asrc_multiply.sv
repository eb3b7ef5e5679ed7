module asrc_multiply
  import asrc_pkg::*;
(
  input  logic                   core_clk,
  input  logic [COEF_BITS-1:0]   coefficient,
  input  logic [SAMPLE_BITS-1:0] sample,
  output logic [COEF_BITS+5:0]   low_product,
  output logic [COEF_BITS+5:0]   high_product
);

  logic signed [COEF_BITS-1:0]   coefficient_signed;
  logic signed [6:0]             sample_low;
  logic signed [SAMPLE_BITS-7:0] sample_high;
  logic signed [COEF_BITS+5:0]   low_next;
  logic signed [COEF_BITS+5:0]   high_next;

  // split on the sample: six unsigned low bits and the signed rest
  assign coefficient_signed = coefficient;
  assign sample_low = {1'b0, sample[5:0]};
  assign sample_high = sample[SAMPLE_BITS-1:6];
  assign low_next = coefficient_signed * sample_low;
  assign high_next = coefficient_signed * sample_high;

  always_ff @(posedge core_clk) begin
    low_product <= low_next;
    high_product <= high_next;
  end

endmodule
