module asrc_coef_ram (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [47:0] write_data,
  input  logic [47:0] write_mask,
  output logic [47:0] read_data,
  input  logic        scan_en
);

  logic [47:0] port_data;
  logic        accessed;
  logic        read_clk;

  // memory enable stays low during scan shift
  RM_IHPSG13_1P_256x48_c2_bm_bist u_ram (
    .A_CLK(clk),
    .A_MEN(enable & ~scan_en),
    .A_WEN(write),
    .A_REN(1'b1),
    .A_ADDR(address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(port_data),
    .A_BM(write_mask),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN(48'd0),
    .A_BIST_BM(48'd0)
  );

  // read data register at the macro, clocked only after an access, since
  // the macro's output holds otherwise
  always_ff @(posedge clk) begin
    accessed <= enable;
  end

  asrc_clock_gate u_read_gate (
    .clk(clk),
    .enable(accessed),
    .scan_en(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= port_data;
  end

endmodule
