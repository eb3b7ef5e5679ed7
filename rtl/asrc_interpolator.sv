module asrc_interpolator
  import asrc_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   read_clear,
  input  logic                   scan_en,
  input  logic                   strobe,
  input  logic                   strobe_symbol,
  input  logic [15:0]            strobe_offset,
  input  logic                   running,
  input  logic [15:0]            phase_upper,
  input  logic [DELAY_LINE-1:0][2*SAMPLE_BITS-1:0] samples,
  output logic                   read_request,
  output logic [7:0]             read_index,
  input  logic [4*COEF_BITS-1:0] low_coefficients,
  input  logic [4*COEF_BITS-1:0] high_coefficients,
  output logic                   sum_valid,
  output logic                   sum_symbol,
  output logic                   sum_live,
  output logic [26:0]            sum_i,
  output logic [26:0]            sum_q
);

  // oldest tap without a borrow. Fewer taps drop from both ends, so the
  // output instant stays between d[4 + b] and d[5 + b] for every TAPS.
  localparam int WINDOW_BASE = DELAY_LINE - 2 - (DELAY_LINE - 2 - TAPS) / 2;

  logic [15:0]                   offset_reg;
  logic [15:0]                   offset_hold;
  logic [16:0]                   difference;
  logic [7:0]                    valid_pipe;
  logic [7:0]                    symbol_pipe;
  logic [7:2]                    live_pipe;
  logic [4:2]                    borrow_pipe;
  logic [TAPS-1:0][COEF_BITS-1:0]     coefficients;
  logic [TAPS-1:0][2*SAMPLE_BITS-1:0] window;
  logic [TAPS-1:0][COEF_BITS+SAMPLE_BITS-1:0] product_i;
  logic [TAPS-1:0][COEF_BITS+SAMPLE_BITS-1:0] product_q;
  logic                          pair_clk;
  logic                          half_clk;
  logic                          total_clk;

  // strobe registers at the partition input
  always_ff @(posedge core_clk) begin
    if (strobe) begin
      offset_reg <= strobe_offset;
    end
    if (valid_pipe[0]) begin
      offset_hold <= offset_reg;
    end
    symbol_pipe <= {symbol_pipe[6:0], strobe_symbol};
    if (read_clear) begin
      valid_pipe <= '0;
      live_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[6:0], strobe};
      live_pipe <= {live_pipe[6:2], running};
    end
  end

  // phase index and borrow, one cycle after the add of the strobe cycle
  assign difference = {1'b0, phase_upper} - {1'b0, offset_hold};
  assign read_request = valid_pipe[1];
  assign read_index = difference[15:8];

  always_ff @(posedge core_clk) begin
    borrow_pipe <= {borrow_pipe[3:2], difference[16]};
  end

  // window and coefficients meet four cycles after the strobe
  always_comb begin
    for (int tap = 0; tap < TAPS; tap++) begin
      if (tap < 4) begin
        coefficients[tap] = low_coefficients[tap*COEF_BITS +: COEF_BITS];
      end else begin
        coefficients[tap] = high_coefficients[(tap-4)*COEF_BITS +: COEF_BITS];
      end
      if (borrow_pipe[4]) begin
        window[tap] = samples[WINDOW_BASE + 1 - tap];
      end else begin
        window[tap] = samples[WINDOW_BASE - tap];
      end
    end
  end

  // Sums of two products, of four, and the totals load only on the cycles
  // that carry a strobe, five, six and seven cycles after it, and hold otherwise.
  asrc_clock_gate u_pair_gate (
    .clk(core_clk),
    .enable(valid_pipe[4] | read_clear),
    .scan_en(scan_en),
    .gated_clk(pair_clk)
  );

  asrc_clock_gate u_half_gate (
    .clk(core_clk),
    .enable(valid_pipe[5] | read_clear),
    .scan_en(scan_en),
    .gated_clk(half_clk)
  );

  asrc_clock_gate u_total_gate (
    .clk(core_clk),
    .enable(valid_pipe[6] | read_clear),
    .scan_en(scan_en),
    .gated_clk(total_clk)
  );

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
    asrc_multiply u_multiply_i (
      .coefficient(coefficients[tap]),
      .sample(window[tap][SAMPLE_BITS-1:0]),
      .product(product_i[tap])
    );

    asrc_multiply u_multiply_q (
      .coefficient(coefficients[tap]),
      .sample(window[tap][2*SAMPLE_BITS-1:SAMPLE_BITS]),
      .product(product_q[tap])
    );
  end

  asrc_adder_tree u_adder_tree_i (
    .pair_clk(pair_clk),
    .half_clk(half_clk),
    .total_clk(total_clk),
    .product(product_i),
    .total(sum_i)
  );

  asrc_adder_tree u_adder_tree_q (
    .pair_clk(pair_clk),
    .half_clk(half_clk),
    .total_clk(total_clk),
    .product(product_q),
    .total(sum_q)
  );

  assign sum_valid = valid_pipe[7];
  assign sum_symbol = symbol_pipe[7];
  assign sum_live = live_pipe[7];

endmodule
