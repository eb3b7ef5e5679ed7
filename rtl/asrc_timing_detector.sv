module asrc_timing_detector (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               sample_valid,
  input  logic               sample_symbol,
  input  logic signed [11:0] sample_i,
  input  logic signed [11:0] sample_q,
  input  logic               active,
  output logic signed [15:0] error,
  output logic               error_valid
);

  logic signed [11:0] previous_i;
  logic signed [11:0] previous_q;
  logic signed [23:0] product_i;
  logic signed [23:0] product_q;
  logic               product_valid;
  logic               product_symbol;
  logic signed [24:0] pair_sum;
  logic signed [24:0] previous_pair;
  logic signed [25:0] difference;
  logic               sample_clk;
  logic               product_clk;

  // the error is p(n) - p(n-1) with p(k) = y[k] * y[k-1] over I and Q,
  // which equals y[n-1] * (y[n] - y[n-2]) and needs one multiplier a rail
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_symbol <= 1'b0;
    end else begin
      product_valid <= sample_valid;
      product_symbol <= sample_valid && sample_symbol;
    end
  end

  asrc_clock_gate u_sample_gate (
    .clk       (clk),
    .enable    (sample_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_i <= '0;
      previous_q <= '0;
      product_i <= '0;
      product_q <= '0;
    end else if (sample_valid) begin
      previous_i <= sample_i;
      previous_q <= sample_q;
      product_i <= sample_i * previous_i;
      product_q <= sample_q * previous_q;
    end
  end

  // pair sum and error
  assign pair_sum = 25'(product_i) + 25'(product_q);
  assign difference = 26'(pair_sum) - 26'(previous_pair);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= product_symbol;
    end
  end

  // the error loads only with a product, so one gate serves both
  asrc_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (product_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_pair <= '0;
      error <= '0;
    end else begin
      if (product_valid) begin
        previous_pair <= pair_sum;
      end
      if (product_symbol) begin
        error <= active ? difference[25:10] : '0;
      end
    end
  end

endmodule
