module asrc_lock_detector (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               error_valid,
  input  logic signed [15:0] error,
  input  logic               running,
  input  logic [15:0]        threshold,
  input  logic               acquired,
  output logic               locked
);

  logic signed [19:0] average;
  logic signed [20:0] step;
  logic               average_valid;
  logic [19:0]        magnitude;
  logic [15:0]        level;
  logic               below;
  logic               beyond;
  logic [7:0]         quiet_count;
  logic               average_clk;
  logic               lock_held;

  // running average of the error
  assign step = (21'(error) <<< 4) - 21'(average);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      average_valid <= 1'b0;
    end else begin
      average_valid <= error_valid;
    end
  end

  // A stream that stays locked with a full quiet count and a level below the
  // threshold loads nothing on a new average, so the clock runs only for the
  // error, the average that follows it otherwise, and a stream that is not running.
  asrc_clock_gate u_average_gate (
    .clk       (clk),
    .enable    (error_valid || !running || (average_valid && !(below && quiet_count == 8'hFF && lock_held))),
    .scan_en   (scan_en),
    .gated_clk (average_clk)
  );

  always_ff @(posedge average_clk or negedge rst_n) begin
    if (!rst_n) begin
      average <= '0;
    end else if (error_valid) begin
      average <= average + 20'(step >>> 4);
    end
  end

  // threshold tests
  assign magnitude = average[19] ? 20'(-average) : 20'(average);
  assign level = magnitude[19:4];
  assign below = level < threshold;
  // A locked stream leaves lock at five times the threshold while the loops still settle
  // in acquisition, and at three times once acquisition has ended.
  assign beyond = 18'(level) >= 18'(threshold) * (acquired ? 18'd3 : 18'd5);

  always_ff @(posedge average_clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_count <= '0;
      lock_held <= 1'b0;
    end else if (!running) begin
      quiet_count <= '0;
      lock_held <= 1'b0;
    end else if (average_valid) begin
      if (!below) begin
        quiet_count <= '0;
      end else if (quiet_count != 8'hFF) begin
        quiet_count <= quiet_count + 8'd1;
      end
      if (lock_held) begin
        lock_held <= !beyond;
      end else begin
        lock_held <= below && quiet_count == 8'hFF;
      end
    end
  end

  // a stream leaves lock in the cycle in which it stops running
  assign locked = lock_held && running;

endmodule
