module asrc_adder_tree
  import asrc_pkg::*;
(
  input  logic                                       pair_clk,
  input  logic                                       half_clk,
  input  logic                                       total_clk,
  input  logic [TAPS-1:0][COEF_BITS+SAMPLE_BITS-1:0] product,
  output logic [26:0]                                total
);

  localparam int PRODUCT_BITS = COEF_BITS + SAMPLE_BITS;
  localparam int GROUPS = (TAPS + 1) / 2;
  localparam int HALVES = (GROUPS + 1) / 2;

  logic [GROUPS-1:0][PRODUCT_BITS:0]   pair_next;
  logic [GROUPS-1:0][PRODUCT_BITS:0]   pair_sum;
  logic [HALVES-1:0][PRODUCT_BITS+1:0] half_next;
  logic [HALVES-1:0][PRODUCT_BITS+1:0] half_sum;
  logic [26:0]                         total_next;

  // products of two taps
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      pair_next[group] = '0;
      for (int member = 0; member < 2; member++) begin
        if (2 * group + member < TAPS) begin
          pair_next[group] = pair_next[group]
              + {product[2*group+member][PRODUCT_BITS-1], product[2*group+member]};
        end
      end
    end
  end

  // pairs of pairs
  always_comb begin
    for (int half = 0; half < HALVES; half++) begin
      half_next[half] = '0;
      for (int member = 0; member < 2; member++) begin
        if (2 * half + member < GROUPS) begin
          half_next[half] = half_next[half]
              + {pair_sum[2*half+member][PRODUCT_BITS], pair_sum[2*half+member]};
        end
      end
    end
  end

  always_comb begin
    total_next = '0;
    for (int half = 0; half < HALVES; half++) begin
      total_next = total_next + {{(25-PRODUCT_BITS){half_sum[half][PRODUCT_BITS+1]}}, half_sum[half]};
    end
  end

  always_ff @(posedge pair_clk) begin
    pair_sum <= pair_next;
  end

  always_ff @(posedge half_clk) begin
    half_sum <= half_next;
  end

  always_ff @(posedge total_clk) begin
    total <= total_next;
  end

endmodule
