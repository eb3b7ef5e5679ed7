module asrc_wrapper (
  core_clk, core_rst_n,
  adc_clk0, adc_clk1, adc_clk2, adc_clk3,
  adc_rst0_n, adc_rst1_n, adc_rst2_n, adc_rst3_n,
  adc0_i, adc0_q, adc0_valid,
  adc1_i, adc1_q, adc1_valid,
  adc2_i, adc2_q, adc2_valid,
  adc3_i, adc3_q, adc3_valid,
  eq_data0, eq_data1, eq_data2, eq_data3, eq_valid,
  cfg_clk, cfg_rst_n,
  reg_req, reg_write, reg_addr, reg_wdata, reg_ack, reg_rdata,
  scan_en, test_mode, scan_in, scan_out
);
  input core_clk;
  input core_rst_n;
  input adc_clk0;
  input adc_clk1;
  input adc_clk2;
  input adc_clk3;
  input adc_rst0_n;
  input adc_rst1_n;
  input adc_rst2_n;
  input adc_rst3_n;
  input [11:0] adc0_i;
  input [11:0] adc0_q;
  input adc0_valid;
  input [11:0] adc1_i;
  input [11:0] adc1_q;
  input adc1_valid;
  input [11:0] adc2_i;
  input [11:0] adc2_q;
  input adc2_valid;
  input [11:0] adc3_i;
  input [11:0] adc3_q;
  input adc3_valid;
  output [23:0] eq_data0;
  output [23:0] eq_data1;
  output [23:0] eq_data2;
  output [23:0] eq_data3;
  output eq_valid;
  input cfg_clk;
  input cfg_rst_n;
  input reg_req;
  input reg_write;
  input [11:0] reg_addr;
  input [31:0] reg_wdata;
  output reg_ack;
  output [31:0] reg_rdata;
  input scan_en;
  input test_mode;
  input [46:0] scan_in;
  output [46:0] scan_out;

  asrc_top u_asrc (
    .core_clk(core_clk), .core_rst_n(core_rst_n),
    .adc_clk0(adc_clk0), .adc_clk1(adc_clk1), .adc_clk2(adc_clk2), .adc_clk3(adc_clk3),
    .adc_rst0_n(adc_rst0_n), .adc_rst1_n(adc_rst1_n), .adc_rst2_n(adc_rst2_n), .adc_rst3_n(adc_rst3_n),
    .adc0_i(adc0_i), .adc0_q(adc0_q), .adc0_valid(adc0_valid),
    .adc1_i(adc1_i), .adc1_q(adc1_q), .adc1_valid(adc1_valid),
    .adc2_i(adc2_i), .adc2_q(adc2_q), .adc2_valid(adc2_valid),
    .adc3_i(adc3_i), .adc3_q(adc3_q), .adc3_valid(adc3_valid),
    .eq_data0(eq_data0), .eq_data1(eq_data1), .eq_data2(eq_data2), .eq_data3(eq_data3), .eq_valid(eq_valid),
    .cfg_clk(cfg_clk), .cfg_rst_n(cfg_rst_n),
    .reg_req(reg_req), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(reg_ack), .reg_rdata(reg_rdata),
    .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out)
  );
endmodule
