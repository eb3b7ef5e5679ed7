module asrc_joint_estimator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               error_valid,
  input  logic signed [15:0] error0,
  input  logic signed [15:0] error1,
  input  logic signed [15:0] error2,
  input  logic signed [15:0] error3,
  input  logic [3:0]         in_use,
  input  logic [3:0]         tracking,
  input  logic [7:0]         others_in_use,
  output logic               estimate_valid,
  output logic signed [17:0] common,
  output logic signed [18:0] differential0,
  output logic signed [18:0] differential1,
  output logic signed [18:0] differential2,
  output logic signed [18:0] differential3
);

  logic signed [15:0] error [4];
  logic signed [15:0] used [4];
  logic signed [16:0] own_twice [4];
  logic signed [15:0] own_once [4];
  logic signed [17:0] error_sum;
  logic               estimate_clk;

  assign error[0] = error0;
  assign error[1] = error1;
  assign error[2] = error2;
  assign error[3] = error3;

  // only streams in use enter the common error; each stream's own
  // error counts once for every other stream in use, so that its
  // differential error is its lead over each of them
  for (genvar stream = 0; stream < 4; stream++) begin : g_terms
    assign used[stream] = in_use[stream] ? error[stream] : '0;
    assign own_twice[stream] = (tracking[stream] && others_in_use[2*stream+1]) ? 17'(error[stream]) <<< 1 : '0;
    assign own_once[stream] = (tracking[stream] && others_in_use[2*stream]) ? error[stream] : '0;
  end

  assign error_sum = 18'(used[0]) + 18'(used[1]) + 18'(used[2]) + 18'(used[3]);

  // each differential part is one five-operand sum, so that synthesis
  // builds a single carry-save tree rather than two adders in series
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate_valid <= 1'b0;
    end else begin
      estimate_valid <= error_valid;
    end
  end

  asrc_clock_gate u_estimate_gate (
    .clk       (clk),
    .enable    (error_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (estimate_clk)
  );

  always_ff @(posedge estimate_clk or negedge rst_n) begin
    if (!rst_n) begin
      common <= '0;
      differential0 <= '0;
      differential1 <= '0;
      differential2 <= '0;
      differential3 <= '0;
    end else begin
      if (error_valid) begin
        common <= error_sum;
        differential0 <= 19'(own_twice[0]) + 19'(own_once[0]) - 19'(used[1]) - 19'(used[2]) - 19'(used[3]);
        differential1 <= 19'(own_twice[1]) + 19'(own_once[1]) - 19'(used[0]) - 19'(used[2]) - 19'(used[3]);
        differential2 <= 19'(own_twice[2]) + 19'(own_once[2]) - 19'(used[0]) - 19'(used[1]) - 19'(used[3]);
        differential3 <= 19'(own_twice[3]) + 19'(own_once[3]) - 19'(used[0]) - 19'(used[1]) - 19'(used[2]);
      end
    end
  end

endmodule
