module asrc_top
  import asrc_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        adc_clk0,
  input  logic        adc_clk1,
  input  logic        adc_clk2,
  input  logic        adc_clk3,
  input  logic        adc_rst0_n,
  input  logic        adc_rst1_n,
  input  logic        adc_rst2_n,
  input  logic        adc_rst3_n,
  input  logic [11:0] adc0_i,
  input  logic [11:0] adc0_q,
  input  logic        adc0_valid,
  input  logic [11:0] adc1_i,
  input  logic [11:0] adc1_q,
  input  logic        adc1_valid,
  input  logic [11:0] adc2_i,
  input  logic [11:0] adc2_q,
  input  logic        adc2_valid,
  input  logic [11:0] adc3_i,
  input  logic [11:0] adc3_q,
  input  logic        adc3_valid,
  output logic [23:0] eq_data0,
  output logic [23:0] eq_data1,
  output logic [23:0] eq_data2,
  output logic [23:0] eq_data3,
  output logic        eq_valid,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [TOP_SCAN_CHAINS-1:0] scan_out
);

  localparam int STREAMS = 4;
  localparam int PARTITION_CHAINS = STREAMS * STREAM_SCAN_CHAINS;

  logic        core_reset_n;

  // converter side, one clock each
  logic [11:0] adc0_i_reg;
  logic [11:0] adc0_q_reg;
  logic        adc0_valid_reg;
  logic [11:0] adc1_i_reg;
  logic [11:0] adc1_q_reg;
  logic        adc1_valid_reg;
  logic [11:0] adc2_i_reg;
  logic [11:0] adc2_q_reg;
  logic        adc2_valid_reg;
  logic [11:0] adc3_i_reg;
  logic [11:0] adc3_q_reg;
  logic        adc3_valid_reg;

  // partition inputs on core_clk
  logic [31:0] rate_step [STREAMS];
  logic        strobe;
  logic        strobe_symbol;
  logic [15:0] strobe_offset;
  logic        coef_req;
  logic        coef_write;
  logic [7:0]  coef_phase;
  logic [2:0]  coef_tap;
  logic [11:0] coef_wdata;

  // partition outputs, and their capture registers
  logic        coef_ack_out [STREAMS];
  logic [11:0] coef_rdata_out [STREAMS];
  logic [11:0] out_i_out [STREAMS];
  logic [11:0] out_q_out [STREAMS];
  logic        out_valid_out [STREAMS];
  logic        out_symbol_out [STREAMS];
  logic [8:0]  fifo_level_out [STREAMS];
  logic        running_out [STREAMS];
  logic        slip_empty_out [STREAMS];
  logic        slip_full_out [STREAMS];

  logic [3:0]  coef_ack;
  logic [11:0] coef_rdata [STREAMS];
  logic [11:0] out_i [STREAMS];
  logic [11:0] out_q [STREAMS];
  logic [3:0]  out_valid;
  logic [3:0]  out_symbol;
  logic [8:0]  fifo_level [STREAMS];
  logic [3:0]  running;
  logic [3:0]  slip_empty;
  logic [3:0]  slip_full;
  logic [3:0]  coef_rdata_moved;
  logic        coef_rdata_clk;

  // loops
  logic        sample_valid;
  logic        sample_symbol;
  logic signed [15:0] timing_error [STREAMS];
  logic [3:0]  timing_error_valid;
  logic        estimate_valid;
  logic signed [17:0] common_error;
  logic signed [18:0] differential_error [STREAMS];
  logic signed [37:0] common_proportional;
  logic signed [47:0] common_integral;
  logic signed [38:0] differential_proportional [STREAMS];
  logic signed [47:0] differential_integral [STREAMS];
  logic [31:0] rate_step_sum [STREAMS];
  logic        strobe_next;
  logic        strobe_symbol_next;
  logic [15:0] strobe_offset_next;
  logic [3:0]  locked;
  logic        acquired;
  logic        align_decision;
  logic [3:0]  in_use;
  logic [3:0]  tracking;
  logic [7:0]  others_in_use;
  logic [3:0]  integrate;
  logic [3:0]  steer_down;
  logic [3:0]  steer_up;
  logic [3:0]  lock_allowed;
  logic [3:0]  faulted;

  // configuration
  logic        request;
  logic        access_write;
  logic [11:0] access_addr;
  logic [20:0] access_wdata;
  logic        acknowledge;
  logic [31:0] reply_data;
  logic [3:0]  stream_enable;
  logic        auto_enable;
  logic        manual_recovery;
  logic [8:0]  gain_kp_common;
  logic [8:0]  gain_ki_common;
  logic [8:0]  gain_kp_diff;
  logic [8:0]  gain_ki_diff;
  logic [8:0]  gain_fill;
  logic [15:0] lock_threshold;
  logic [11:0] base_delay;
  logic [11:0] delay;
  logic        config_moved;
  logic [3:0]  level_moved;
  logic [3:0]  loop_moved;
  logic [3:0]  step_moved;
  logic [3:0]  steered_before;

  logic [PARTITION_CHAINS-1:0] partition_scan_out;

  asrc_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  // converter capture
  // no reset here, because the partition's write side ignores these
  // registers until adc_rst_n is released and they carry port data
  always_ff @(posedge adc_clk0) begin
    adc0_i_reg <= adc0_i;
    adc0_q_reg <= adc0_q;
    adc0_valid_reg <= adc0_valid;
  end

  always_ff @(posedge adc_clk1) begin
    adc1_i_reg <= adc1_i;
    adc1_q_reg <= adc1_q;
    adc1_valid_reg <= adc1_valid;
  end

  always_ff @(posedge adc_clk2) begin
    adc2_i_reg <= adc2_i;
    adc2_q_reg <= adc2_q;
    adc2_valid_reg <= adc2_valid;
  end

  always_ff @(posedge adc_clk3) begin
    adc3_i_reg <= adc3_i;
    adc3_q_reg <= adc3_q;
    adc3_valid_reg <= adc3_valid;
  end

  // partitions
  asrc_stream u_stream0 (
    .core_clk      (core_clk),
    .adc_clk       (adc_clk0),
    .core_rst_n    (core_rst_n),
    .adc_rst_n     (adc_rst0_n),
    .adc_i         (adc0_i_reg),
    .adc_q         (adc0_q_reg),
    .adc_valid     (adc0_valid_reg),
    .rate_step     (rate_step[0]),
    .strobe        (strobe),
    .strobe_symbol (strobe_symbol),
    .strobe_offset (strobe_offset),
    .coef_req      (coef_req),
    .coef_write    (coef_write),
    .coef_phase    (coef_phase),
    .coef_tap      (coef_tap),
    .coef_wdata    (coef_wdata),
    .coef_ack      (coef_ack_out[0]),
    .coef_rdata    (coef_rdata_out[0]),
    .out_i         (out_i_out[0]),
    .out_q         (out_q_out[0]),
    .out_valid     (out_valid_out[0]),
    .out_symbol    (out_symbol_out[0]),
    .fifo_level    (fifo_level_out[0]),
    .running       (running_out[0]),
    .slip_empty    (slip_empty_out[0]),
    .slip_full     (slip_full_out[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[0 +: STREAM_SCAN_CHAINS]),
    .scan_out      (partition_scan_out[0 +: STREAM_SCAN_CHAINS])
  );

  asrc_stream u_stream1 (
    .core_clk      (core_clk),
    .adc_clk       (adc_clk1),
    .core_rst_n    (core_rst_n),
    .adc_rst_n     (adc_rst1_n),
    .adc_i         (adc1_i_reg),
    .adc_q         (adc1_q_reg),
    .adc_valid     (adc1_valid_reg),
    .rate_step     (rate_step[1]),
    .strobe        (strobe),
    .strobe_symbol (strobe_symbol),
    .strobe_offset (strobe_offset),
    .coef_req      (coef_req),
    .coef_write    (coef_write),
    .coef_phase    (coef_phase),
    .coef_tap      (coef_tap),
    .coef_wdata    (coef_wdata),
    .coef_ack      (coef_ack_out[1]),
    .coef_rdata    (coef_rdata_out[1]),
    .out_i         (out_i_out[1]),
    .out_q         (out_q_out[1]),
    .out_valid     (out_valid_out[1]),
    .out_symbol    (out_symbol_out[1]),
    .fifo_level    (fifo_level_out[1]),
    .running       (running_out[1]),
    .slip_empty    (slip_empty_out[1]),
    .slip_full     (slip_full_out[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[STREAM_SCAN_CHAINS +: STREAM_SCAN_CHAINS]),
    .scan_out      (partition_scan_out[STREAM_SCAN_CHAINS +: STREAM_SCAN_CHAINS])
  );

  asrc_stream u_stream2 (
    .core_clk      (core_clk),
    .adc_clk       (adc_clk2),
    .core_rst_n    (core_rst_n),
    .adc_rst_n     (adc_rst2_n),
    .adc_i         (adc2_i_reg),
    .adc_q         (adc2_q_reg),
    .adc_valid     (adc2_valid_reg),
    .rate_step     (rate_step[2]),
    .strobe        (strobe),
    .strobe_symbol (strobe_symbol),
    .strobe_offset (strobe_offset),
    .coef_req      (coef_req),
    .coef_write    (coef_write),
    .coef_phase    (coef_phase),
    .coef_tap      (coef_tap),
    .coef_wdata    (coef_wdata),
    .coef_ack      (coef_ack_out[2]),
    .coef_rdata    (coef_rdata_out[2]),
    .out_i         (out_i_out[2]),
    .out_q         (out_q_out[2]),
    .out_valid     (out_valid_out[2]),
    .out_symbol    (out_symbol_out[2]),
    .fifo_level    (fifo_level_out[2]),
    .running       (running_out[2]),
    .slip_empty    (slip_empty_out[2]),
    .slip_full     (slip_full_out[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[2*STREAM_SCAN_CHAINS +: STREAM_SCAN_CHAINS]),
    .scan_out      (partition_scan_out[2*STREAM_SCAN_CHAINS +: STREAM_SCAN_CHAINS])
  );

  asrc_stream u_stream3 (
    .core_clk      (core_clk),
    .adc_clk       (adc_clk3),
    .core_rst_n    (core_rst_n),
    .adc_rst_n     (adc_rst3_n),
    .adc_i         (adc3_i_reg),
    .adc_q         (adc3_q_reg),
    .adc_valid     (adc3_valid_reg),
    .rate_step     (rate_step[3]),
    .strobe        (strobe),
    .strobe_symbol (strobe_symbol),
    .strobe_offset (strobe_offset),
    .coef_req      (coef_req),
    .coef_write    (coef_write),
    .coef_phase    (coef_phase),
    .coef_tap      (coef_tap),
    .coef_wdata    (coef_wdata),
    .coef_ack      (coef_ack_out[3]),
    .coef_rdata    (coef_rdata_out[3]),
    .out_i         (out_i_out[3]),
    .out_q         (out_q_out[3]),
    .out_valid     (out_valid_out[3]),
    .out_symbol    (out_symbol_out[3]),
    .fifo_level    (fifo_level_out[3]),
    .running       (running_out[3]),
    .slip_empty    (slip_empty_out[3]),
    .slip_full     (slip_full_out[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3*STREAM_SCAN_CHAINS +: STREAM_SCAN_CHAINS]),
    .scan_out      (partition_scan_out[3*STREAM_SCAN_CHAINS +: STREAM_SCAN_CHAINS])
  );

  // the top's own chains are stitched after placement
  assign scan_out = {{(TOP_SCAN_CHAINS - PARTITION_CHAINS){1'b0}}, partition_scan_out};

  // partition output capture
  // The read data moves only on a coefficient read, so its clock runs only
  // in cycles where a partition's read data differs from the captured word.
  asrc_clock_gate u_coef_rdata_gate (
    .clk       (core_clk),
    .enable    ((|coef_rdata_moved) || !core_reset_n),
    .scan_en   (scan_en),
    .gated_clk (coef_rdata_clk)
  );

  for (genvar stream = 0; stream < STREAMS; stream++) begin : g_return
    assign coef_rdata_moved[stream] = coef_rdata_out[stream] != coef_rdata[stream];

    always_ff @(posedge coef_rdata_clk or negedge core_reset_n) begin
      if (!core_reset_n) begin
        coef_rdata[stream] <= '0;
      end else begin
        coef_rdata[stream] <= coef_rdata_out[stream];
      end
    end

    always_ff @(posedge core_clk or negedge core_reset_n) begin
      if (!core_reset_n) begin
        coef_ack[stream] <= 1'b0;
        out_i[stream] <= '0;
        out_q[stream] <= '0;
        out_valid[stream] <= 1'b0;
        out_symbol[stream] <= 1'b0;
        fifo_level[stream] <= '0;
        level_moved[stream] <= 1'b1;
        running[stream] <= 1'b0;
        slip_empty[stream] <= 1'b0;
        slip_full[stream] <= 1'b0;
      end else begin
        coef_ack[stream] <= coef_ack_out[stream];
        out_i[stream] <= out_i_out[stream];
        out_q[stream] <= out_q_out[stream];
        out_valid[stream] <= out_valid_out[stream];
        out_symbol[stream] <= out_symbol_out[stream];
        fifo_level[stream] <= fifo_level_out[stream];
        level_moved[stream] <= fifo_level_out[stream] != fifo_level[stream];
        running[stream] <= running_out[stream];
        slip_empty[stream] <= slip_empty_out[stream];
        slip_full[stream] <= slip_full_out[stream];
      end
    end
  end

  // every partition sees the same strobe, so any one valid marks the
  // sample and keeps the other streams in step while a partition is in reset
  assign sample_valid = |out_valid;
  assign sample_symbol = |(out_valid & out_symbol);

  // timing error and lock, per stream
  for (genvar stream = 0; stream < STREAMS; stream++) begin : g_detect
    asrc_timing_detector u_detector (
      .clk           (core_clk),
      .rst_n         (core_reset_n),
      .scan_en       (scan_en),
      .sample_valid  (sample_valid),
      .sample_symbol (sample_symbol),
      .sample_i      (out_i[stream]),
      .sample_q      (out_q[stream]),
      .active        (stream_enable[stream] && running[stream]),
      .error         (timing_error[stream]),
      .error_valid   (timing_error_valid[stream])
    );

    asrc_lock_detector u_lock (
      .clk         (core_clk),
      .rst_n       (core_reset_n),
      .scan_en     (scan_en),
      .error_valid (timing_error_valid[stream]),
      .error       (timing_error[stream]),
      .running     (running[stream] && lock_allowed[stream]),
      .threshold   (lock_threshold),
      .acquired    (acquired),
      .locked      (locked[stream])
    );
  end

  // streams in use by the joint estimate
  asrc_stream_use u_stream_use (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .manual_recovery (manual_recovery),
    .stream_enable   (stream_enable),
    .running         (running),
    .locked          (locked),
    .slip_empty      (slip_empty),
    .slip_full       (slip_full),
    .decision        (align_decision),
    .fifo_level0     (fifo_level[0]),
    .fifo_level1     (fifo_level[1]),
    .fifo_level2     (fifo_level[2]),
    .fifo_level3     (fifo_level[3]),
    .in_use          (in_use),
    .tracking        (tracking),
    .integrate       (integrate),
    .others_in_use   (others_in_use),
    .steer_down      (steer_down),
    .steer_up        (steer_up),
    .lock_allowed    (lock_allowed),
    .faulted         (faulted),
    .acquired        (acquired)
  );

  asrc_joint_estimator u_estimator (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .error_valid    (timing_error_valid[0]),
    .error0         (timing_error[0]),
    .error1         (timing_error[1]),
    .error2         (timing_error[2]),
    .error3         (timing_error[3]),
    .in_use         (in_use),
    .tracking       (tracking),
    .others_in_use  (others_in_use),
    .estimate_valid (estimate_valid),
    .common         (common_error),
    .differential0  (differential_error[0]),
    .differential1  (differential_error[1]),
    .differential2  (differential_error[2]),
    .differential3  (differential_error[3])
  );

  // common loop
  asrc_loop_filter #(
    .WIDTH (18)
  ) u_common_filter (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .input_valid       (estimate_valid),
    .integrate         (1'b1),
    .error             (common_error),
    .gain_proportional (gain_kp_common),
    .gain_integral     (gain_ki_common),
    .proportional      (common_proportional),
    .integral          (common_integral),
    .output_moved      ()
  );

  asrc_strobe_gen u_strobe_gen (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .proportional  (common_proportional),
    .integral      (common_integral),
    .strobe        (strobe_next),
    .strobe_symbol (strobe_symbol_next),
    .strobe_offset (strobe_offset_next)
  );

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      strobe <= 1'b0;
      strobe_symbol <= 1'b0;
      strobe_offset <= '0;
    end else begin
      strobe <= strobe_next;
      strobe_symbol <= strobe_symbol_next;
      strobe_offset <= strobe_offset_next;
    end
  end

  // differential loops and rate steps
  for (genvar stream = 0; stream < STREAMS; stream++) begin : g_rate
    logic step_clk;

    asrc_loop_filter #(
      .WIDTH (19)
    ) u_filter (
      .clk               (core_clk),
      .rst_n             (core_reset_n),
      .scan_en           (scan_en),
      .input_valid       (estimate_valid),
      .integrate         (integrate[stream]),
      .error             (differential_error[stream]),
      .gain_proportional (gain_kp_diff),
      .gain_integral     (gain_ki_diff),
      .proportional      (differential_proportional[stream]),
      .integral          (differential_integral[stream]),
      .output_moved      (loop_moved[stream])
    );

    asrc_fill_control u_fill (
      .clk          (core_clk),
      .rst_n        (core_reset_n),
      .scan_en      (scan_en),
      .fifo_level   (fifo_level[stream]),
      .level_moved  (level_moved[stream]),
      .gain_fill    (gain_fill),
      .gain_moved   (config_moved),
      .proportional (differential_proportional[stream]),
      .integral     (differential_integral[stream]),
      .loop_moved   (loop_moved[stream]),
      .rate_step    (rate_step_sum[stream]),
      .step_moved   (step_moved[stream])
    );

    // rate-step clock, on a new sum and around steering
    always_ff @(posedge core_clk or negedge core_reset_n) begin
      if (!core_reset_n) begin
        steered_before[stream] <= 1'b1;
      end else begin
        steered_before[stream] <= steer_down[stream] || steer_up[stream];
      end
    end

    asrc_clock_gate u_rate_step_gate (
      .clk       (core_clk),
      .enable    (step_moved[stream] || steer_down[stream] || steer_up[stream] || steered_before[stream]),
      .scan_en   (scan_en),
      .gated_clk (step_clk)
    );

    // a steered stream reads at a clamp until its level is back home
    always_ff @(posedge step_clk or negedge core_reset_n) begin
      if (!core_reset_n) begin
        rate_step[stream] <= RATE_NOMINAL;
      end else if (steer_down[stream]) begin
        rate_step[stream] <= RATE_MAX;
      end else if (steer_up[stream]) begin
        rate_step[stream] <= RATE_MIN;
      end else begin
        rate_step[stream] <= rate_step_sum[stream];
      end
    end
  end

  // alignment and equalizer outputs
  asrc_output_align u_align (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .sample_valid  (sample_valid),
    .sample0       ({out_i[0], out_q[0]}),
    .sample1       ({out_i[1], out_q[1]}),
    .sample2       ({out_i[2], out_q[2]}),
    .sample3       ({out_i[3], out_q[3]}),
    .fifo_level0   (fifo_level[0]),
    .fifo_level1   (fifo_level[1]),
    .fifo_level2   (fifo_level[2]),
    .fifo_level3   (fifo_level[3]),
    .stream_enable (stream_enable),
    .auto_enable   (auto_enable),
    .locked        (locked),
    .faulted       (faulted),
    .base_delay    (base_delay),
    .delay         (delay),
    .eq_data0      (eq_data0),
    .eq_data1      (eq_data1),
    .eq_data2      (eq_data2),
    .eq_data3      (eq_data3),
    .eq_valid      (eq_valid),
    .decision      (align_decision)
  );

  // register port
  asrc_reg_port u_reg_port (
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .test_mode    (test_mode),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .request      (request),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .acknowledge  (acknowledge),
    .reply_data   (reply_data)
  );

  asrc_regs u_regs (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .cfg_rst_n      (cfg_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .request        (request),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .acknowledge    (acknowledge),
    .reply_data     (reply_data),
    .stream_enable  (stream_enable),
    .auto_enable    (auto_enable),
    .manual_recovery (manual_recovery),
    .gain_kp_common (gain_kp_common),
    .gain_ki_common (gain_ki_common),
    .gain_kp_diff   (gain_kp_diff),
    .gain_ki_diff   (gain_ki_diff),
    .gain_fill      (gain_fill),
    .lock_threshold (lock_threshold),
    .base_delay     (base_delay),
    .config_moved   (config_moved),
    .running        (running),
    .locked         (locked),
    .in_use         (in_use),
    .slip_empty     (slip_empty),
    .slip_full      (slip_full),
    .fifo_level0    (fifo_level[0]),
    .fifo_level1    (fifo_level[1]),
    .fifo_level2    (fifo_level[2]),
    .fifo_level3    (fifo_level[3]),
    .delay          (delay),
    .coef_req       (coef_req),
    .coef_write     (coef_write),
    .coef_phase     (coef_phase),
    .coef_tap       (coef_tap),
    .coef_wdata     (coef_wdata),
    .coef_ack       (coef_ack),
    .coef_rdata0    (coef_rdata[0]),
    .coef_rdata1    (coef_rdata[1]),
    .coef_rdata2    (coef_rdata[2]),
    .coef_rdata3    (coef_rdata[3])
  );

endmodule
