module asrc_output_align (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        sample_valid,
  input  logic [23:0] sample0,
  input  logic [23:0] sample1,
  input  logic [23:0] sample2,
  input  logic [23:0] sample3,
  input  logic [8:0]  fifo_level0,
  input  logic [8:0]  fifo_level1,
  input  logic [8:0]  fifo_level2,
  input  logic [8:0]  fifo_level3,
  input  logic [3:0]  stream_enable,
  input  logic        auto_enable,
  input  logic [3:0]  locked,
  input  logic [3:0]  faulted,
  input  logic [11:0] base_delay,
  output logic [11:0] delay,
  output logic [23:0] eq_data0,
  output logic [23:0] eq_data1,
  output logic [23:0] eq_data2,
  output logic [23:0] eq_data3,
  output logic        eq_valid,
  output logic        decision
);

  // a symbol is 125/56 input samples, or 1000/7 in a 64-cycle sum, so a
  // stream lies k symbols late when 7 * (sum - lowest) > 1000 * k - 500
  localparam logic [17:0] HALF_SYMBOL = 18'd500;
  localparam logic [17:0] ONE_AND_HALF_SYMBOLS = 18'd1500;
  localparam logic [17:0] TWO_AND_HALF_SYMBOLS = 18'd2500;

  logic [23:0] sample [4];
  logic [8:0]  fifo_level [4];
  logic [23:0] selected [4];
  logic [2:0]  delay_in_use [4];

  logic        all_locked;
  logic        held;
  logic        measure;
  logic        keep;
  logic [5:0]  window_count;
  logic        window_done;
  logic [14:0] level_sum [4];
  logic [14:0] masked_sum [4];
  logic [14:0] lower_pair [2];
  logic [14:0] lowest_sum;
  logic [14:0] deviation [4];
  logic [1:0]  settle;
  logic        decided;
  logic [1:0]  late [4];
  logic [1:0]  latest;
  logic        sum_load;
  logic        sum_load_before;
  logic [3:0]  enable_before;
  logic        lowest_load;
  logic        lowest_load_before;
  logic        measure_clk;
  logic        output_clk;

  assign sample[0] = sample0;
  assign sample[1] = sample1;
  assign sample[2] = sample2;
  assign sample[3] = sample3;
  assign fifo_level[0] = fifo_level0;
  assign fifo_level[1] = fifo_level1;
  assign fifo_level[2] = fifo_level2;
  assign fifo_level[3] = fifo_level3;

  // symbol correction
  // A decision needs every enabled stream locked and none faulted. It then
  // holds while each enabled stream is locked or faulted, because a faulted
  // stream comes back at the latency it had.
  assign all_locked = (|stream_enable) && (&((locked & ~faulted) | ~stream_enable));
  assign held = (|stream_enable) && (&(locked | faulted | ~stream_enable));
  assign measure = all_locked && auto_enable;
  assign keep = held && auto_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_count <= '0;
      window_done <= 1'b0;
      settle <= '0;
      decided <= 1'b0;
    end else if (!keep) begin
      window_count <= '0;
      window_done <= 1'b0;
      settle <= '0;
      decided <= 1'b0;
    end else if (!measure && !decided) begin
      window_count <= '0;
      window_done <= 1'b0;
      settle <= '0;
    end else begin
      if (!window_done) begin
        window_count <= window_count + 6'd1;
      end
      if (window_count == 6'd63) begin
        window_done <= 1'b1;
      end
      // total, then deviations, then the decision
      settle <= {settle[0], window_done};
      if (settle[1]) begin
        decided <= 1'b1;
      end
    end
  end

  // the cycle in which the lateness is taken
  assign decision = keep && settle[1] && !decided;

  // measurement clock
  // The sums load only while a window runs or is cleared, and the lowest sum
  // and the deviations follow them and the enables one and two cycles later,
  // so the clock runs only in those cycles and while a decision is taken.
  assign sum_load = !measure || !window_done;
  assign lowest_load = sum_load_before || stream_enable != enable_before;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_load_before <= 1'b1;
      enable_before <= 4'hF;
      lowest_load_before <= 1'b1;
    end else begin
      sum_load_before <= sum_load;
      enable_before <= stream_enable;
      lowest_load_before <= lowest_load;
    end
  end

  asrc_clock_gate u_measure_gate (
    .clk       (clk),
    .enable    (sum_load || lowest_load || lowest_load_before || (settle[1] && !decided) || !(&stream_enable)),
    .scan_en   (scan_en),
    .gated_clk (measure_clk)
  );

  // lowest enabled level is the reference
  for (genvar stream = 0; stream < 4; stream++) begin : g_mask
    assign masked_sum[stream] = stream_enable[stream] ? level_sum[stream] : 15'h7fff;
  end

  assign lower_pair[0] = masked_sum[0] < masked_sum[1] ? masked_sum[0] : masked_sum[1];
  assign lower_pair[1] = masked_sum[2] < masked_sum[3] ? masked_sum[2] : masked_sum[3];

  always_ff @(posedge measure_clk or negedge rst_n) begin
    if (!rst_n) begin
      lowest_sum <= '0;
    end else begin
      lowest_sum <= lower_pair[0] < lower_pair[1] ? lower_pair[0] : lower_pair[1];
    end
  end

  always_comb begin
    latest = 2'd0;
    for (int stream = 0; stream < 4; stream++) begin
      if (late[stream] > latest) begin
        latest = late[stream];
      end
    end
  end

  for (genvar stream = 0; stream < 4; stream++) begin : g_stream
    logic               shift_clk;
    logic [23:0]        history [7];
    logic [23:0]        candidate [8];

    // level sum over the window
    always_ff @(posedge measure_clk or negedge rst_n) begin
      if (!rst_n) begin
        level_sum[stream] <= '0;
      end else if (!measure) begin
        level_sum[stream] <= '0;
      end else if (!window_done) begin
        level_sum[stream] <= level_sum[stream] + 15'(fifo_level[stream]);
      end
    end

    always_ff @(posedge measure_clk or negedge rst_n) begin
      if (!rst_n) begin
        deviation[stream] <= '0;
      end else begin
        deviation[stream] <= level_sum[stream] - lowest_sum;
      end
    end

    logic [17:0] scaled_deviation;
    logic [4:0]  delay_sum;

    assign scaled_deviation = 18'(deviation[stream]) * 18'd7;

    always_ff @(posedge measure_clk or negedge rst_n) begin
      if (!rst_n) begin
        late[stream] <= 2'd0;
      end else if (!keep || !stream_enable[stream]) begin
        late[stream] <= 2'd0;
      end else if (settle[1] && !decided) begin
        if (scaled_deviation > TWO_AND_HALF_SYMBOLS) begin
          late[stream] <= 2'd3;
        end else if (scaled_deviation > ONE_AND_HALF_SYMBOLS) begin
          late[stream] <= 2'd2;
        end else if (scaled_deviation > HALF_SYMBOL) begin
          late[stream] <= 2'd1;
        end else begin
          late[stream] <= 2'd0;
        end
      end
    end

    // delay in use, base plus two samples for each symbol behind the latest stream, held to 0..7
    // The delay is registered because the base comes from the register
    // block in the far corner of the strip; it changes only on a register
    // write or a symbol decision, so one cycle of lag is never seen.
    assign delay_sum = {2'd0, base_delay[3*stream +: 3]} + {2'd0, latest - late[stream], 1'b0};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        delay_in_use[stream] <= 3'd0;
      end else begin
        delay_in_use[stream] <= delay_sum > 5'd7 ? 3'd7 : delay_sum[2:0];
      end
    end

    assign delay[3*stream +: 3] = delay_in_use[stream];

    // sample history
    asrc_clock_gate u_shift_gate (
      .clk       (clk),
      .enable    (sample_valid),
      .scan_en   (scan_en),
      .gated_clk (shift_clk)
    );

    always_ff @(posedge shift_clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int tap = 0; tap < 7; tap++) begin
          history[tap] <= '0;
        end
      end else begin
        history[0] <= sample[stream];
        for (int tap = 1; tap < 7; tap++) begin
          history[tap] <= history[tap-1];
        end
      end
    end

    assign candidate[0] = sample[stream];
    for (genvar tap = 1; tap < 8; tap++) begin : g_candidate
      assign candidate[tap] = history[tap-1];
    end
    assign selected[stream] = candidate[delay_in_use[stream]];
  end

  // equalizer outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_valid <= 1'b0;
    end else begin
      eq_valid <= sample_valid;
    end
  end

  asrc_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (sample_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_data0 <= '0;
      eq_data1 <= '0;
      eq_data2 <= '0;
      eq_data3 <= '0;
    end else if (sample_valid) begin
      eq_data0 <= selected[0];
      eq_data1 <= selected[1];
      eq_data2 <= selected[2];
      eq_data3 <= selected[3];
    end
  end

endmodule
