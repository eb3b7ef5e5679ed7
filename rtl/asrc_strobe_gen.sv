module asrc_strobe_gen
  import asrc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [37:0] proportional,
  input  logic signed [47:0] integral,
  output logic               strobe,
  output logic               strobe_symbol,
  output logic [15:0]        strobe_offset
);

  localparam logic [32:0] RATE_LOW = {1'b0, STROBE_NOMINAL - STROBE_SPAN};
  localparam logic [32:0] RATE_HIGH = {1'b0, STROBE_NOMINAL + STROBE_SPAN};
  localparam logic signed [49:0] SPAN = 50'(STROBE_SPAN);

  logic               below;
  logic               above;
  logic [32:0]        sum_low;
  logic [32:0]        sum_high;
  logic [32:0]        sum_loop;
  logic [32:0]        sum_next;
  logic [31:0]        residue;
  logic               carry;
  logic               symbol_phase;
  logic               carry_symbol;
  logic [32:0]        scaled;
  logic               strobe_scaled;
  logic               symbol_scaled;

  // rate clamp folded into the accumulator
  // the candidate sums and both clamp tests are formed side by side, so
  // that the clamp and the accumulator add fit one cycle
  assign below = (50'(proportional) + 50'(integral) + SPAN) < 0;
  assign above = (SPAN - 50'(proportional) - 50'(integral)) < 0;

  assign sum_low = {1'b0, residue} + RATE_LOW;
  assign sum_high = {1'b0, residue} + RATE_HIGH;
  assign sum_loop = {1'b0, residue} + {1'b0, STROBE_NOMINAL} + proportional[32:0] + integral[32:0];

  always_comb begin
    if (below) begin
      sum_next = sum_low;
    end else if (above) begin
      sum_next = sum_high;
    end else begin
      sum_next = sum_loop;
    end
  end

  // accumulator
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residue <= '0;
      carry <= 1'b0;
      symbol_phase <= 1'b0;
      carry_symbol <= 1'b0;
    end else begin
      residue <= sum_next[31:0];
      carry <= sum_next[32];
      if (sum_next[32]) begin
        symbol_phase <= !symbol_phase;
        carry_symbol <= !symbol_phase;
      end
    end
  end

  // residue in input samples
  assign scaled = 33'(residue[31:16]) * 33'(OFFSET_SCALE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_scaled <= 1'b0;
      symbol_scaled <= 1'b0;
      strobe_offset <= '0;
    end else begin
      strobe_scaled <= carry;
      symbol_scaled <= carry && carry_symbol;
      strobe_offset <= scaled[31:16];
    end
  end

  assign strobe = strobe_scaled;
  assign strobe_symbol = symbol_scaled;

endmodule
