module asrc_stream_use
  import asrc_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       manual_recovery,
  input  logic [3:0] stream_enable,
  input  logic [3:0] running,
  input  logic [3:0] locked,
  input  logic [3:0] slip_empty,
  input  logic [3:0] slip_full,
  input  logic       decision,
  input  logic [8:0] fifo_level0,
  input  logic [8:0] fifo_level1,
  input  logic [8:0] fifo_level2,
  input  logic [8:0] fifo_level3,
  output logic [3:0] in_use,
  output logic [3:0] tracking,
  output logic [3:0] integrate,
  output logic [7:0] others_in_use,
  output logic [3:0] steer_down,
  output logic [3:0] steer_up,
  output logic [3:0] lock_allowed,
  output logic [3:0] faulted,
  output logic       acquired
);

  localparam int AVERAGE_BITS = 9 + LEVEL_FRACTION;
  localparam int HOME_BITS = AVERAGE_BITS + HOME_AVERAGE_SHIFT;

  logic [8:0]              fifo_level [4];
  logic [3:0]              locked_before;
  logic [3:0]              enable_before;
  logic [12:0]             acquire_count;
  logic [3:0]              lock_lost;
  logic [3:0]              lock_gained;
  logic [3:0]              enabled_now;
  logic [3:0]              fault;
  logic [3:0]              steering;
  logic [3:0]              settled;
  logic [3:0]              lock_settled;
  logic [3:0]              active;
  logic [3:0]              healthy;
  logic [2:0]              healthy_count;
  logic [2:0]              active_count;
  logic                    restart;
  logic [3:0]              use_next;
  logic [2:0]              use_count;
  logic                    acquire_load;
  logic [3:0]              settle_load;
  logic                    count_clk;
  logic [3:0]              has_locked;
  logic [3:0]              outside;
  logic [3:0]              fault_now;
  logic [3:0]              fault_start;
  logic                    acquired_before;
  logic                    home_load;
  logic [3:0]              home_follows;
  logic signed [HOME_MOVE_BITS-1:0] home_move [4];
  logic signed [HOME_MOVE_BITS-1:0] reference_move;

  assign fifo_level[0] = fifo_level0;
  assign fifo_level[1] = fifo_level1;
  assign fifo_level[2] = fifo_level2;
  assign fifo_level[3] = fifo_level3;

  // the counters hold once full, so their clock stops there
  assign acquire_load = restart || !((|stream_enable) && (&(locked | ~stream_enable)))
                        || acquire_count != 13'(ACQUIRED_CYCLES) || !acquired;

  asrc_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (acquire_load || (|settle_load)),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  // acquisition ends once every enabled stream has held lock together for a while,
  // so that locks lost while the common loop settles fault no stream
  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      acquire_count <= '0;
      acquired <= 1'b0;
    end else if (restart) begin
      acquire_count <= '0;
      acquired <= 1'b0;
    end else begin
      if ((|stream_enable) && (&(locked | ~stream_enable))) begin
        if (acquire_count != 13'(ACQUIRED_CYCLES)) begin
          acquire_count <= acquire_count + 13'd1;
        end
      end else begin
        acquire_count <= '0;
      end
      if (acquire_count == 13'(ACQUIRED_CYCLES)) begin
        acquired <= 1'b1;
      end
    end
  end

  // lock and enable history
  assign lock_lost = locked_before & ~locked;
  assign lock_gained = locked & ~locked_before;
  assign enabled_now = stream_enable & ~enable_before;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked_before <= '0;
      has_locked <= '0;
      acquired_before <= 1'b0;
      enable_before <= 4'hF;
    end else begin
      locked_before <= locked;
      has_locked <= restart ? 4'h0 : has_locked | locked;
      acquired_before <= acquired;
      enable_before <= stream_enable;
    end
  end

  // Once a stream has locked, since the core reset or the last restart, a slip or its lock
  // lost faults it, and it stays faulted while it is enabled and unlocked, so that a restart
  // or the end of manual recovery cannot lose a fault. A locked stream whose level leaves the
  // home window is faulted, which a converter fault makes before acquired is set as well.
  // A stream counts as faulted in that same cycle, so that no alignment delay moves in between.
  assign fault_now = (has_locked & (slip_empty | slip_full | (stream_enable & ~locked)))
                     | (stream_enable & locked & outside) | ({4{acquired}} & (lock_lost | enabled_now));
  assign faulted = fault | (fault_now & {4{!manual_recovery}});

  // Homes are loaded from the averaged levels when an alignment decision is taken and when
  // acquired is set, so that they describe the latencies that the decision assumes. A
  // faulted stream's home takes the step of the first home that follows, and so keeps its
  // place among the streams while the fill term moves every level.
  assign home_load = decision || (acquired && !acquired_before);

  always_comb begin
    reference_move = '0;
    for (int stream = 3; stream >= 0; stream--) begin
      if (home_follows[stream]) begin
        reference_move = home_move[stream];
      end
    end
  end

  // a faulted stream's lock is judged only once it has gone unsteered for a while,
  // so that the pull-in after a fault does not show as lock; a restart judges every
  // lock anew
  assign lock_allowed = ~steering & (~fault | lock_settled) & {4{!restart}};

  for (genvar stream = 0; stream < 4; stream++) begin : g_stream
    logic [AVERAGE_BITS+LEVEL_GUARD-1:0] level_fine;
    logic signed [AVERAGE_BITS+LEVEL_GUARD:0] level_step;
    logic [AVERAGE_BITS-1:0]   level_average;
    logic [HOME_BITS-1:0]      home;
    logic signed [HOME_BITS:0] home_step;
    logic signed [HOME_BITS:0] acquire_step;
    logic signed [AVERAGE_BITS:0] distance;
    logic                      near;
    logic                      close;
    logic                      window;
    logic [12:0]               settle_count;

    // level averaged over about 16 cycles, in 1/16 word
    assign level_step = $signed({1'b0, fifo_level[stream], {(LEVEL_FRACTION+LEVEL_GUARD){1'b0}}}) - $signed({1'b0, level_fine});

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        level_fine <= '0;
      end else begin
        level_fine <= (AVERAGE_BITS+LEVEL_GUARD)'($signed({1'b0, level_fine}) + (level_step >>> LEVEL_AVERAGE_SHIFT));
      end
    end

    assign level_average = level_fine[AVERAGE_BITS+LEVEL_GUARD-1 -: AVERAGE_BITS];

    // home level: the averaged level of the running stream until it first locks, then
    // followed within the window at a limited rate in acquisition and slowly after it
    assign home_step = $signed({1'b0, level_average, {HOME_AVERAGE_SHIFT{1'b0}}}) - $signed({1'b0, home});
    assign acquire_step = home_step >>> HOME_ACQUIRE_SHIFT;
    assign home_follows[stream] = running[stream] && !fault[stream] && window && locked[stream];

    // A drift faster than the limit, which the fill term never makes, is a converter
    // fault, and the home leaves it behind within a few cycles.
    always_comb begin
      if (!home_follows[stream]) begin
        home_move[stream] = '0;
      end else if (acquired) begin
        home_move[stream] = HOME_MOVE_BITS'(home_step >>> HOME_AVERAGE_SHIFT);
      end else if (acquire_step > (HOME_BITS+1)'(HOME_ACQUIRE_LIMIT)) begin
        home_move[stream] = HOME_MOVE_BITS'(HOME_ACQUIRE_LIMIT);
      end else if (acquire_step < -(HOME_BITS+1)'(HOME_ACQUIRE_LIMIT)) begin
        home_move[stream] = -HOME_MOVE_BITS'(HOME_ACQUIRE_LIMIT);
      end else begin
        home_move[stream] = HOME_MOVE_BITS'(acquire_step);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        home <= HOME_BITS'(FIFO_START_LEVEL) << (LEVEL_FRACTION + HOME_AVERAGE_SHIFT);
      end else if (running[stream] && !fault[stream] && (home_load || !has_locked[stream])) begin
        home <= {level_average, {HOME_AVERAGE_SHIFT{1'b0}}};
      end else if (home_follows[stream]) begin
        home <= HOME_BITS'($signed({1'b0, home}) + home_move[stream]);
      end else if (fault[stream]) begin
        home <= HOME_BITS'($signed({1'b0, home}) + reference_move);
      end
    end

    assign distance = $signed({1'b0, level_average}) - $signed({1'b0, home[HOME_BITS-1 -: AVERAGE_BITS]});
    assign near = distance <= (AVERAGE_BITS+1)'(STEER_START) && distance >= -(AVERAGE_BITS+1)'(STEER_START);
    assign close = distance <= (AVERAGE_BITS+1)'(STEER_STOP_HIGH) && distance >= (AVERAGE_BITS+1)'(STEER_STOP_LOW);
    assign window = distance[AVERAGE_BITS:HOME_WINDOW_LOW] == '0 || distance[AVERAGE_BITS:HOME_WINDOW_LOW] == '1;
    assign outside[stream] = !window;

    // fault: it ends when the stream locks at its home level
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fault[stream] <= 1'b0;
      end else if (manual_recovery || restart) begin
        fault[stream] <= 1'b0;
      end else if (fault_now[stream]) begin
        fault[stream] <= 1'b1;
      end else if (lock_gained[stream] && near) begin
        fault[stream] <= 1'b0;
      end
    end

    // steering back to the home level, at the rate-step clamps
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        steer_down[stream] <= 1'b0;
        steer_up[stream] <= 1'b0;
      end else if (manual_recovery || restart || !running[stream] || !fault[stream]) begin
        steer_down[stream] <= 1'b0;
        steer_up[stream] <= 1'b0;
      end else if (!near) begin
        steer_down[stream] <= !distance[AVERAGE_BITS];
        steer_up[stream] <= distance[AVERAGE_BITS];
      end else if (close) begin
        steer_down[stream] <= 1'b0;
        steer_up[stream] <= 1'b0;
      end
    end

    assign steering[stream] = steer_down[stream] || steer_up[stream];

    // cycles since the fault began or the last steering
    // A stream faulted near its home is never steered, so the count starts again at the
    // fault, or its lock would be kept and the fault never end.
    assign fault_start[stream] = faulted[stream] && !fault[stream];
    assign settle_load[stream] = steering[stream] || !running[stream] || fault_start[stream]
                                 || settle_count != 13'(LOCK_SETTLED_CYCLES);

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        settle_count <= '0;
      end else if (steering[stream] || !running[stream] || fault_start[stream]) begin
        settle_count <= '0;
      end else if (settle_count != 13'(LOCK_SETTLED_CYCLES)) begin
        settle_count <= settle_count + 13'd1;
      end
    end

    assign settled[stream] = settle_count >= 13'(SETTLED_CYCLES);
    assign lock_settled[stream] = settle_count == 13'(LOCK_SETTLED_CYCLES);
  end

  // streams in use
  // Fewer than two healthy streams of two or more active ones start acquisition
  // again; otherwise, with fewer than two, every active stream that is not
  // steered is used. The restart does not wait for acquired, because the slips
  // of converters that stop together come after the restart that their lost
  // locks started, and would otherwise leave every stream faulted.
  assign active = stream_enable & running;
  assign healthy = active & ~fault;
  assign healthy_count = 3'(healthy[0]) + 3'(healthy[1]) + 3'(healthy[2]) + 3'(healthy[3]);
  assign active_count = 3'(active[0]) + 3'(active[1]) + 3'(active[2]) + 3'(active[3]);
  assign restart = !manual_recovery && active_count >= 3'd2 && healthy_count < 3'd2;
  assign use_next = manual_recovery ? 4'hF
                  : restart ? active
                  : (healthy_count >= 3'd2) ? healthy
                  : active & ~steering;
  assign use_count = 3'(use_next[0]) + 3'(use_next[1]) + 3'(use_next[2]) + 3'(use_next[3]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_use <= 4'hF;
      tracking <= 4'hF;
      integrate <= 4'hF;
      others_in_use <= {4{2'd3}};
    end else begin
      in_use <= use_next;
      tracking <= manual_recovery ? 4'hF : ~steering;
      integrate <= manual_recovery ? 4'hF : ~fault | settled;
      for (int stream = 0; stream < 4; stream++) begin
        others_in_use[2*stream +: 2] <= 2'(use_count - 3'(use_next[stream]));
      end
    end
  end

endmodule
