module asrc_fill_control
  import asrc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [8:0]         fifo_level,
  input  logic               level_moved,
  input  logic [8:0]         gain_fill,
  input  logic               gain_moved,
  input  logic signed [38:0] proportional,
  input  logic signed [47:0] integral,
  input  logic               loop_moved,
  output logic [31:0]        rate_step,
  output logic               step_moved
);

  localparam logic signed [49:0] STEP_LOW = 50'(RATE_MIN) - 50'(RATE_NOMINAL);
  localparam logic signed [49:0] STEP_HIGH = 50'(RATE_MAX) - 50'(RATE_NOMINAL);

  logic signed [9:0]  distance;
  logic signed [13:0] fill_product;
  logic signed [31:0] fill;
  logic               below;
  logic               above;
  logic [31:0]        step_sum;
  logic               product_moved;
  logic               fill_load;
  logic               fill_moved;
  logic               step_load;
  logic               fill_clk;
  logic               step_clk;

  // fill term, two stages, outside the timing loop
  assign distance = $signed({1'b0, fifo_level}) - 10'sd128;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_product <= '0;
    end else begin
      fill_product <= distance * $signed({1'b0, gain_fill[3:0]});
    end
  end

  // change tracking
  // Each stage is a function of the stage before and of the gains, so a stage
  // whose inputs did not move in the last cycle already holds its next value.
  // The flags reset high to load every stage once after reset.
  assign fill_load = product_moved || gain_moved;
  assign step_load = fill_moved || loop_moved;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_moved <= 1'b1;
      fill_moved <= 1'b1;
      step_moved <= 1'b1;
    end else begin
      product_moved <= level_moved || gain_moved;
      fill_moved <= fill_load;
      step_moved <= step_load;
    end
  end

  asrc_clock_gate u_fill_gate (
    .clk       (clk),
    .enable    (fill_load),
    .scan_en   (scan_en),
    .gated_clk (fill_clk)
  );

  always_ff @(posedge fill_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= '0;
    end else begin
      fill <= 32'((46'(fill_product) <<< gain_fill[8:4]) >>> 16);
    end
  end

  // rate-step sum and clamp
  // the clamp tests and the in-range sum are separate sums of the same
  // terms, so that the compare does not wait for the full-width result
  assign below = (50'(fill) - 50'(proportional) - 50'(integral) - STEP_LOW) < 0;
  assign above = (STEP_HIGH - 50'(fill) + 50'(proportional) + 50'(integral)) < 0;
  assign step_sum = RATE_NOMINAL + 32'(fill) - proportional[31:0] - integral[31:0];

  asrc_clock_gate u_step_gate (
    .clk       (clk),
    .enable    (step_load),
    .scan_en   (scan_en),
    .gated_clk (step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      rate_step <= RATE_NOMINAL;
    end else if (below) begin
      rate_step <= RATE_MIN;
    end else if (above) begin
      rate_step <= RATE_MAX;
    end else begin
      rate_step <= step_sum;
    end
  end

endmodule
