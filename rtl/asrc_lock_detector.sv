module asrc_lock_detector (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               error_valid,
  input  logic signed [15:0] error,
  input  logic               running,
  input  logic [15:0]        threshold,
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

  // running average of the error
  assign step = (21'(error) <<< 4) - 21'(average);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      average <= '0;
      average_valid <= 1'b0;
    end else begin
      average_valid <= error_valid;
      if (error_valid) begin
        average <= average + 20'(step >>> 4);
      end
    end
  end

  // threshold tests
  assign magnitude = average[19] ? 20'(-average) : 20'(average);
  assign level = magnitude[19:4];
  assign below = level < threshold;
  assign beyond = 17'(level) >= (17'(threshold) << 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_count <= '0;
      locked <= 1'b0;
    end else if (!running) begin
      quiet_count <= '0;
      locked <= 1'b0;
    end else if (average_valid) begin
      if (!below) begin
        quiet_count <= '0;
      end else if (quiet_count != 8'hFF) begin
        quiet_count <= quiet_count + 8'd1;
      end
      if (locked) begin
        locked <= !beyond;
      end else begin
        locked <= below && quiet_count == 8'hFF;
      end
    end
  end

endmodule
