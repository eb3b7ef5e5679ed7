module asrc_phase (
  input  logic        core_clk,
  input  logic        read_clear,
  input  logic [31:0] rate_step,
  input  logic        running,
  input  logic        empty_slip,
  output logic        carry,
  output logic [31:0] phase
);

  logic [31:0] rate_step_reg;
  logic [31:0] phase_next;

  always_ff @(posedge core_clk) begin
    rate_step_reg <= rate_step;
  end

  assign {carry, phase_next} = {1'b0, phase} + {1'b0, rate_step_reg};

  // the phase stays at zero while the reader waits, and returns there on an empty slip
  always_ff @(posedge core_clk) begin
    if (read_clear | ~running | empty_slip) begin
      phase <= '0;
    end else begin
      phase <= phase_next;
    end
  end

endmodule
