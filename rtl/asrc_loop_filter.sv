module asrc_loop_filter #(
  parameter int WIDTH = 19
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      input_valid,
  input  logic                      integrate,
  input  logic signed [WIDTH-1:0]   error,
  input  logic [8:0]                gain_proportional,
  input  logic [8:0]                gain_integral,
  output logic signed [WIDTH+19:0]  proportional,
  output logic signed [47:0]        integral,
  output logic                      output_moved
);

  localparam int PRODUCT = WIDTH + 4;
  localparam int SHIFTED = WIDTH + 36;

  logic                      shift_clk;
  logic                      update_clk;
  logic signed [PRODUCT-1:0] proportional_product;
  logic signed [PRODUCT-1:0] integral_product;
  logic signed [SHIFTED-1:0] proportional_shifted;
  logic signed [47:0]        integral_shifted;
  logic                      shifted_valid;
  logic signed [47:0]        accumulator;
  logic signed [47:0]        accumulator_next;

  // gain is mantissa[3:0] times 2^(shift[8:4] - 16)
  assign proportional_product = error * $signed({1'b0, gain_proportional[3:0]});
  assign integral_product = error * $signed({1'b0, gain_integral[3:0]});

  asrc_clock_gate u_shift_gate (
    .clk       (clk),
    .enable    (input_valid),
    .scan_en   (scan_en),
    .gated_clk (shift_clk)
  );

  always_ff @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      proportional_shifted <= '0;
      integral_shifted <= '0;
    end else begin
      proportional_shifted <= SHIFTED'(proportional_product) <<< gain_proportional[8:4];
      integral_shifted <= 48'(integral_product) <<< gain_integral[8:4];
    end
  end

  // the outputs may have moved in the cycle after an update, and after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shifted_valid <= 1'b0;
      output_moved <= 1'b1;
    end else begin
      shifted_valid <= input_valid;
      output_moved <= shifted_valid;
    end
  end

  // integrator at full width, rounded only at its output, held while integrate is low
  assign accumulator_next = integrate ? accumulator + integral_shifted : accumulator;

  asrc_clock_gate u_update_gate (
    .clk       (clk),
    .enable    (shifted_valid),
    .scan_en   (scan_en),
    .gated_clk (update_clk)
  );

  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      proportional <= '0;
      accumulator <= '0;
      integral <= '0;
    end else begin
      proportional <= (WIDTH + 20)'(proportional_shifted >>> 16);
      accumulator <= accumulator_next;
      integral <= accumulator_next >>> 16;
    end
  end

endmodule
