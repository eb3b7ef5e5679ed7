module asrc_adder_tree
  import asrc_pkg::*;
(
  input  logic                            core_clk,
  input  logic [TAPS-1:0][COEF_BITS+5:0]  low_product,
  input  logic [TAPS-1:0][COEF_BITS+5:0]  high_product,
  output logic [26:0]                     total
);

  localparam int PRODUCT_BITS = COEF_BITS + SAMPLE_BITS;
  localparam int GROUPS = (TAPS + 1) / 2;

  logic [GROUPS-1:0][PRODUCT_BITS:0] group_next;
  logic [GROUPS-1:0][PRODUCT_BITS:0] group_sum;
  logic [26:0]                       total_next;

  // pairs of taps, both halves of each product
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_next[group] = '0;
      for (int member = 0; member < 2; member++) begin
        if (2 * group + member < TAPS) begin
          group_next[group] = group_next[group]
              + {{7{low_product[2*group+member][COEF_BITS+5]}}, low_product[2*group+member]}
              + {high_product[2*group+member][COEF_BITS+5], high_product[2*group+member], 6'd0};
        end
      end
    end
  end

  always_comb begin
    total_next = '0;
    for (int group = 0; group < GROUPS; group++) begin
      total_next = total_next + {{(26-PRODUCT_BITS){group_sum[group][PRODUCT_BITS]}}, group_sum[group]};
    end
  end

  always_ff @(posedge core_clk) begin
    group_sum <= group_next;
    total <= total_next;
  end

endmodule
