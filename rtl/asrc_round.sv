module asrc_round
  import asrc_pkg::*;
(
  input  logic [26:0]            total,
  output logic [SAMPLE_BITS-1:0] sample
);

  logic [26:0] biased;
  logic [15:0] quotient;
  logic        in_range;

  // half away from zero: add 1024, or 1023 below zero, then drop 11 bits
  assign biased = total + 27'd1024 - {26'd0, total[26]};
  assign quotient = biased[26:11];
  assign in_range = quotient[15:SAMPLE_BITS-1] == {(17-SAMPLE_BITS){quotient[SAMPLE_BITS-1]}};

  always_comb begin
    if (in_range) begin
      sample = quotient[SAMPLE_BITS-1:0];
    end else if (quotient[15]) begin
      sample = {1'b1, {(SAMPLE_BITS-1){1'b0}}};
    end else begin
      sample = {1'b0, {(SAMPLE_BITS-1){1'b1}}};
    end
  end

endmodule
