module asrc_delay_line
  import asrc_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      read_clear,
  input  logic                      scan_en,
  input  logic                      consume,
  input  logic [2*SAMPLE_BITS-1:0]  fifo_word,
  output logic [DELAY_LINE-1:0][2*SAMPLE_BITS-1:0] samples
);

  logic [1:0]                 consume_pipe;
  logic [2*SAMPLE_BITS-1:0]   fifo_word_hold;
  logic                       shift_enable;
  logic                       shift_clk;

  // the word read on the consuming edge arrives two edges later and is held one more,
  // so the line lines up with the coefficient read of the same strobe
  always_ff @(posedge core_clk) begin
    fifo_word_hold <= fifo_word;
    if (read_clear) begin
      consume_pipe <= '0;
      shift_enable <= 1'b0;
    end else begin
      consume_pipe <= {consume_pipe[0], consume};
      shift_enable <= consume_pipe[1];
    end
  end

  asrc_clock_gate u_shift_gate (
    .clk(core_clk),
    .enable(shift_enable | read_clear),
    .scan_en(scan_en),
    .gated_clk(shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    if (read_clear) begin
      samples <= '0;
    end else begin
      samples <= {samples[DELAY_LINE-2:0], fifo_word_hold};
    end
  end

endmodule
