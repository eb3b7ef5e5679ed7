module asrc_joint_estimator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               error_valid,
  input  logic signed [15:0] error0,
  input  logic signed [15:0] error1,
  input  logic signed [15:0] error2,
  input  logic signed [15:0] error3,
  output logic               estimate_valid,
  output logic signed [17:0] common,
  output logic signed [18:0] differential0,
  output logic signed [18:0] differential1,
  output logic signed [18:0] differential2,
  output logic signed [18:0] differential3
);

  logic signed [17:0] error_sum;

  assign error_sum = 18'(error0) + 18'(error1) + 18'(error2) + 18'(error3);

  // each differential part is one five-operand sum, so that synthesis
  // builds a single carry-save tree rather than two adders in series
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate_valid <= 1'b0;
      common <= '0;
      differential0 <= '0;
      differential1 <= '0;
      differential2 <= '0;
      differential3 <= '0;
    end else begin
      estimate_valid <= error_valid;
      if (error_valid) begin
        common <= error_sum;
        differential0 <= (19'(error0) <<< 2) - 19'(error0) - 19'(error1) - 19'(error2) - 19'(error3);
        differential1 <= (19'(error1) <<< 2) - 19'(error0) - 19'(error1) - 19'(error2) - 19'(error3);
        differential2 <= (19'(error2) <<< 2) - 19'(error0) - 19'(error1) - 19'(error2) - 19'(error3);
        differential3 <= (19'(error3) <<< 2) - 19'(error0) - 19'(error1) - 19'(error2) - 19'(error3);
      end
    end
  end

endmodule
