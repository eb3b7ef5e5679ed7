module asrc_stream_reset (
  input  logic core_clk,
  input  logic adc_clk,
  input  logic core_rst_n,
  input  logic adc_rst_n,
  input  logic test_mode,
  output logic write_rst_n,
  output logic write_clear,
  output logic read_rst_n,
  output logic read_clear,
  output logic coef_clear
);

  logic stream_rst_n;
  logic coef_rst_n;

  // either raw reset restarts the whole stream
  assign stream_rst_n = adc_rst_n & core_rst_n;

  asrc_reset_sync u_write_reset (
    .clk(adc_clk),
    .rst_in_n(stream_rst_n),
    .test_mode(test_mode),
    .rst_out_n(write_rst_n)
  );

  asrc_reset_sync u_read_reset (
    .clk(core_clk),
    .rst_in_n(stream_rst_n),
    .test_mode(test_mode),
    .rst_out_n(read_rst_n)
  );

  // coefficient path follows the core reset alone
  asrc_reset_sync u_coef_reset (
    .clk(core_clk),
    .rst_in_n(core_rst_n),
    .test_mode(test_mode),
    .rst_out_n(coef_rst_n)
  );

  // synchronous clears, one edge behind the synchronized resets
  always_ff @(posedge adc_clk) begin
    write_clear <= ~write_rst_n;
  end

  always_ff @(posedge core_clk) begin
    read_clear <= ~read_rst_n;
    coef_clear <= ~coef_rst_n;
  end

endmodule
