module xprop_stream_probe (
  input logic        core_clk,
  input logic        read_clear,
  input logic        shift_enable,
  input logic [23:0] fifo_word,
  input logic        sum_valid,
  input logic        sum_live,
  input logic [26:0] sum_i,
  input logic [26:0] sum_q
);

  string stream;

  // instance name of the partition
  initial begin
    string path;
    int dots [$];
    path = $sformatf("%m");
    for (int index = 0; index < path.len(); index++)
      if (path[index] == ".")
        dots.push_back(index);
    stream = path.substr(dots[dots.size() - 2] + 1, dots[dots.size() - 1] - 1);
  end

  // the rounding saturates an unknown sum to a known sample in RTL, so data
  // words are checked where they enter the arithmetic
  always @(negedge core_clk) begin
    if (xprop_tb.armed) begin
      if ($isunknown(shift_enable))
        xprop_tb.unknown({stream, " delay line shift"}, 64'(shift_enable));
      else if (shift_enable && read_clear === 1'b0 && $isunknown(fifo_word))
        xprop_tb.unknown({stream, " FIFO word taken into the delay line"}, 64'(fifo_word));
      if (sum_valid === 1'b1 && sum_live === 1'b1 && $isunknown({sum_i, sum_q}))
        xprop_tb.unknown({stream, " interpolator sum"}, 64'({sum_i, sum_q}));
    end
  end

endmodule
