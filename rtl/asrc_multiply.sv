module asrc_multiply
  import asrc_pkg::*;
(
  input  logic [COEF_BITS-1:0]             coefficient,
  input  logic [SAMPLE_BITS-1:0]           sample,
  output logic [COEF_BITS+SAMPLE_BITS-1:0] product
);

  logic signed [COEF_BITS-1:0]   coefficient_signed;
  logic signed [SAMPLE_BITS-1:0] sample_signed;

  assign coefficient_signed = coefficient;
  assign sample_signed = sample;
  assign product = coefficient_signed * sample_signed;

endmodule
