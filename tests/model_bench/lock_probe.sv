`timescale 1ns/1ps

// With +lock_trace=FILE the probe writes the words that enter each FIFO, with the time of the
// converter edge that took them and of the edge that publishes their pointer, and the loops'
// state on core_clk, counted in cycles from the last release of core_rst_n.

module model_bench_probe (
  input logic        core_clk,
  input logic        core_rst_n,
  input logic [3:0]  adc_clk,
  input logic [3:0]  write_enable,
  input logic [23:0] write_data [4],
  input logic [8:0]  write_gray [4],
  input logic [3:0]  running,
  input logic [3:0]  locked,
  input logic [3:0]  faulted,
  input logic [3:0]  steer_down,
  input logic [3:0]  steer_up,
  input logic        acquired,
  input logic        manual_recovery,
  input logic [3:0]  has_locked,
  input logic        decision,
  input logic [3:0]  in_use,
  input logic [8:0]  fifo_level [4],
  input logic [12:0] level_average [4],
  input logic [25:0] home [4],
  input logic signed [47:0] integral [4],
  input logic signed [47:0] common_integral,
  input logic        error_valid,
  input logic signed [15:0] timing_error [4]
);

  int file;
  int cycle = -1;
  int levels_from = -1;
  int levels_to = -1;
  real release_ns = -1.0;
  real first_edge_ns;
  logic [30:0] state;
  logic [30:0] last_state;

  initial begin
    string name;
    if ($value$plusargs("lock_trace=%s", name)) begin
      file = $fopen(name, "w");
      if (file == 0)
        $fatal(1, "model bench probe: cannot write %s", name);
    end
    if ($value$plusargs("lock_trace_from=%d", levels_from) && !$value$plusargs("lock_trace_to=%d", levels_to))
      $fatal(1, "model bench probe: +lock_trace_from needs +lock_trace_to");
  end

  always @(posedge core_rst_n)
    if (file != 0) begin
      release_ns = $realtime;
      cycle = -1;
      $fdisplay(file, "release %0.4f", release_ns);
    end

  // A word is written two edges after the converter edge that took it, and its pointer is
  // published two edges later, which a stopped clock delays.
  for (genvar s = 0; s < 4; s++) begin : g_write
    real edges_ns [3] = '{-1.0, -1.0, -1.0};
    logic [8:0] published;

    always @(posedge adc_clk[s]) begin
      edges_ns[0] = edges_ns[1];
      edges_ns[1] = edges_ns[2];
      edges_ns[2] = $realtime;
    end

    always @(negedge adc_clk[s])
      if (file != 0 && release_ns >= 0.0) begin
        if (write_enable[s] === 1'b1)
          $fdisplay(file, "write %0d %0.4f %0d %0d", s, edges_ns[0], $signed(write_data[s][11:0]),
                    $signed(write_data[s][23:12]));
        if (write_gray[s] !== published)
          $fdisplay(file, "publish %0d %0.4f", s, edges_ns[2]);
        published = write_gray[s];
      end
  end

  // loop state on change, and levels every 256 cycles and in every cycle from
  // +lock_trace_from to +lock_trace_to
  assign state = {running, locked, faulted, steer_down, steer_up, in_use, acquired, manual_recovery, has_locked, decision};

  always @(posedge core_clk)
    if (file != 0 && release_ns >= 0.0) begin
      cycle++;
      if (cycle == 0)
        first_edge_ns = $realtime;
      if (cycle == 1)
        $fdisplay(file, "clock %0.4f %0.4f", first_edge_ns, $realtime - first_edge_ns);
      if (state !== last_state || (cycle % 256) == 0)
        $fdisplay(file, "state %0d %b %b %b %b %b %b %b %b %b %b", cycle, running, locked, faulted, steer_down, steer_up,
                  in_use, acquired, manual_recovery, has_locked, decision);
      if ((cycle % 256) == 0 || (cycle >= levels_from && cycle <= levels_to))
        $fdisplay(file, "level %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", cycle,
                  fifo_level[0], fifo_level[1], fifo_level[2], fifo_level[3],
                  level_average[0], level_average[1], level_average[2], level_average[3],
                  home[0] >> 13, home[1] >> 13, home[2] >> 13, home[3] >> 13,
                  $signed(integral[0]), $signed(integral[1]), $signed(integral[2]), $signed(integral[3]),
                  $signed(common_integral));
      if (error_valid === 1'b1)
        $fdisplay(file, "error %0d %0d %0d %0d %0d", cycle, timing_error[0], timing_error[1], timing_error[2],
                  timing_error[3]);
      last_state = state;
    end

  final
    if (file != 0)
      $fclose(file);

endmodule

bind asrc_top model_bench_probe u_model_bench_probe (
  .core_clk        (core_clk),
  .core_rst_n      (core_rst_n),
  .adc_clk         ({adc_clk3, adc_clk2, adc_clk1, adc_clk0}),
  .write_enable    ({u_stream3.fifo_write_enable, u_stream2.fifo_write_enable,
                     u_stream1.fifo_write_enable, u_stream0.fifo_write_enable}),
  .write_data      ('{u_stream0.fifo_write_data, u_stream1.fifo_write_data,
                      u_stream2.fifo_write_data, u_stream3.fifo_write_data}),
  .write_gray      ('{u_stream0.write_gray, u_stream1.write_gray, u_stream2.write_gray, u_stream3.write_gray}),
  .running         (running),
  .locked          (locked),
  .faulted         (u_stream_use.fault),
  .steer_down      (steer_down),
  .steer_up        (steer_up),
  .acquired        (u_stream_use.acquired),
  .manual_recovery (manual_recovery),
  .has_locked      (u_stream_use.has_locked),
  .decision        (align_decision),
  .in_use          (in_use),
  .fifo_level      (fifo_level),
  .level_average   ('{u_stream_use.g_stream[0].level_average, u_stream_use.g_stream[1].level_average,
                      u_stream_use.g_stream[2].level_average, u_stream_use.g_stream[3].level_average}),
  .home            ('{u_stream_use.g_stream[0].home, u_stream_use.g_stream[1].home,
                      u_stream_use.g_stream[2].home, u_stream_use.g_stream[3].home}),
  .integral        (differential_integral),
  .common_integral (common_integral),
  .error_valid     (timing_error_valid[0]),
  .timing_error    (timing_error)
);
