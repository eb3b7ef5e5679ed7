`timescale 1ns/1ps

// Each checker holds a copy of the ungated next-state logic of the registers behind a clock gate.
// At every core_clk edge outside reset and scan shift where the gate's enable is low, the copy's
// next value must equal the value the registers hold. The copies reuse the module's own
// combinational nets where the gating left them unchanged.
// The other way round, each checker also works out from the specification's load conditions the
// cycles in which its groups hold, and in those cycles the gate's enable must be low.

// one register group behind a gate
module asrc_gating_group #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [WIDTH-1:0] current,
  input  logic [WIDTH-1:0] next,
  output int unsigned      checks,
  output int unsigned      failures
);

  localparam int REPORTS = 5;

  initial begin
    checks = 0;
    failures = 0;
  end

  always @(posedge clk) begin
    if (rst_n === 1'b1 && scan_en === 1'b0 && enable === 1'b0) begin
      checks++;
      if (next !== current) begin
        failures++;
        if (failures <= REPORTS)
          $error("%0.3f ns, gating check %m: gate closed, next value %h, held %h", $realtime, next, current);
      end
    end
  end

endmodule

// one gate whose group holds: the enable must be low
module asrc_gating_hold (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        hold,
  output int unsigned checks,
  output int unsigned failures
);

  localparam int REPORTS = 5;

  initial begin
    checks = 0;
    failures = 0;
  end

  always @(posedge clk) begin
    if (rst_n === 1'b1 && scan_en === 1'b0 && hold === 1'b1) begin
      checks++;
      if (enable !== 1'b0) begin
        failures++;
        if (failures <= REPORTS)
          $error("%0.3f ns, gating check %m: gate open while its group holds, enable %b", $realtime, enable);
      end
    end
  end

endmodule

// fill control: fill term and rate-step sum
module asrc_gating_fill
  import asrc_pkg::*;
(
  input logic               clk,
  input logic               rst_n,
  input logic               scan_en,
  input logic               fill_enable,
  input logic               step_enable,
  input logic [8:0]         fifo_level,
  input logic               config_written,
  input logic               loop_moved,
  input logic signed [13:0] fill_product,
  input logic [8:0]         gain_fill,
  input logic signed [31:0] fill,
  input logic               below,
  input logic               above,
  input logic [31:0]        step_sum,
  input logic [31:0]        rate_step
);

  logic signed [31:0] fill_next;
  logic [31:0]        step_next;
  logic               started;
  logic [8:0]         level_before;
  logic               level_new;
  logic               product_new;
  logic               fill_new;
  int unsigned        checks [2];
  int unsigned        failures [2];
  int unsigned        hold_checks [2];
  int unsigned        hold_failures [2];

  assign fill_next = 32'((46'(fill_product) <<< gain_fill[8:4]) >>> 16);
  assign step_next = below ? RATE_MIN : above ? RATE_MAX : step_sum;

  // inputs that moved in the previous cycle, all taken as moved after reset
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      product_new <= 1'b1;
      fill_new <= 1'b1;
    end else begin
      started <= 1'b1;
      level_before <= fifo_level;
      product_new <= level_new || config_written;
      fill_new <= fill_enable;
    end
  end

  assign level_new = !started || fifo_level != level_before;

  asrc_gating_hold u_fill_hold (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .enable(fill_enable),
    .hold(!product_new && !config_written), .checks(hold_checks[0]), .failures(hold_failures[0])
  );

  asrc_gating_hold u_step_hold (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .enable(step_enable),
    .hold(!fill_new && !loop_moved), .checks(hold_checks[1]), .failures(hold_failures[1])
  );

  asrc_gating_group #(.WIDTH(32)) u_fill_group (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .enable(fill_enable),
    .current(fill), .next(fill_next), .checks(checks[0]), .failures(failures[0])
  );

  asrc_gating_group #(.WIDTH(32)) u_step_group (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .enable(step_enable),
    .current(rate_step), .next(step_next), .checks(checks[1]), .failures(failures[1])
  );

  final begin
    $display("GATING CHECKS %m: %0d checks, %0d failed", checks[0] + checks[1], failures[0] + failures[1]);
    $display("GATING HOLD CHECKS %m: %0d checks, %0d failed", hold_checks.sum(), hold_failures.sum());
  end

endmodule

// top: rate-step output registers and captured coefficient read data
module asrc_gating_top
  import asrc_pkg::*;
(
  input logic             clk,
  input logic             rst_n,
  input logic             scan_en,
  input logic [3:0]       rate_enable,
  input logic [3:0]       sum_enable,
  input logic [3:0]       steer_down,
  input logic [3:0]       steer_up,
  input logic [3:0][31:0] rate_step_sum,
  input logic [3:0][31:0] rate_step,
  input logic             rdata_enable,
  input logic [3:0]       coef_ack_out,
  input logic [3:0][11:0] coef_rdata_out,
  input logic [3:0][11:0] coef_rdata
);

  logic [3:0][31:0] rate_next;
  logic [3:0]       sum_new;
  logic [3:0]       steered_before;
  int unsigned      checks [5];
  int unsigned      failures [5];
  int unsigned      hold_checks [5];
  int unsigned      hold_failures [5];

  // a new rate-step sum and the steering of the previous cycle, both high after reset
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_new <= '1;
      steered_before <= '1;
    end else begin
      sum_new <= sum_enable;
      steered_before <= steer_down | steer_up;
    end
  end

  for (genvar stream = 0; stream < 4; stream++) begin : g_rate
    assign rate_next[stream] = steer_down[stream] ? RATE_MAX : steer_up[stream] ? RATE_MIN : rate_step_sum[stream];

    asrc_gating_hold u_rate_hold (
      .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .enable(rate_enable[stream]),
      .hold(!sum_new[stream] && !steer_down[stream] && !steer_up[stream] && !steered_before[stream]),
      .checks(hold_checks[stream]), .failures(hold_failures[stream])
    );

    asrc_gating_group #(.WIDTH(32)) u_rate_group (
      .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .enable(rate_enable[stream]),
      .current(rate_step[stream]), .next(rate_next[stream]),
      .checks(checks[stream]), .failures(failures[stream])
    );
  end

  asrc_gating_group #(.WIDTH(48)) u_rdata_group (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .enable(rdata_enable),
    .current(coef_rdata), .next(coef_rdata_out), .checks(checks[4]), .failures(failures[4])
  );

  // read data moves only with a partition's coef_ack
  asrc_gating_hold u_rdata_hold (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .enable(rdata_enable),
    .hold(coef_ack_out == 4'd0), .checks(hold_checks[4]), .failures(hold_failures[4])
  );

  final begin
    $display("GATING CHECKS %m: %0d checks, %0d failed", checks.sum(), failures.sum());
    $display("GATING HOLD CHECKS %m: %0d checks, %0d failed", hold_checks.sum(), hold_failures.sum());
  end

endmodule

// output alignment: measurement and equalizer outputs
module asrc_gating_align (
  input logic             clk,
  input logic             rst_n,
  input logic             scan_en,
  input logic             measure_enable,
  input logic             output_enable,
  input logic             measure,
  input logic             keep,
  input logic             auto_enable,
  input logic [3:0]       locked,
  input logic [3:0]       faulted,
  input logic             window_done,
  input logic [1:0]       settle,
  input logic             decided,
  input logic [3:0]       stream_enable,
  input logic [3:0][8:0]  fifo_level,
  input logic [3:0][14:0] level_sum,
  input logic [14:0]      lowest_sum,
  input logic [3:0][14:0] deviation,
  input logic [3:0][1:0]  late,
  input logic             sample_valid,
  input logic [3:0][23:0] selected,
  input logic [3:0][23:0] eq_data
);

  logic [14:0]      masked [4];
  logic [14:0]      lower [2];
  logic [14:0]      lowest_next;
  logic [3:0][14:0] level_next;
  logic [3:0][14:0] deviation_next;
  logic [3:0][1:0]  late_next;
  logic [17:0]      scaled;
  logic             measuring;
  int unsigned      measured;
  int unsigned      checks [2];
  int unsigned      failures [2];
  int unsigned      hold_checks [2];
  int unsigned      hold_failures [2];

  always_comb begin
    for (int stream = 0; stream < 4; stream++)
      masked[stream] = stream_enable[stream] ? level_sum[stream] : 15'h7fff;
    lower[0] = masked[0] < masked[1] ? masked[0] : masked[1];
    lower[1] = masked[2] < masked[3] ? masked[2] : masked[3];
    lowest_next = lower[0] < lower[1] ? lower[0] : lower[1];

    for (int stream = 0; stream < 4; stream++) begin
      if (!measure)
        level_next[stream] = '0;
      else if (!window_done)
        level_next[stream] = level_sum[stream] + 15'(fifo_level[stream]);
      else
        level_next[stream] = level_sum[stream];

      deviation_next[stream] = level_sum[stream] - lowest_sum;

      scaled = 18'(deviation[stream]) * 18'd7;
      if (!keep || !stream_enable[stream])
        late_next[stream] = 2'd0;
      else if (settle[1] && !decided)
        late_next[stream] = scaled > 18'd2500 ? 2'd3 : scaled > 18'd1500 ? 2'd2 : scaled > 18'd500 ? 2'd1 : 2'd0;
      else
        late_next[stream] = late[stream];
    end
  end

  asrc_gating_group #(.WIDTH(143)) u_measure_group (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .enable(measure_enable),
    .current({lowest_sum, level_sum, deviation, late}),
    .next({lowest_next, level_next, deviation_next, late_next}),
    .checks(checks[0]), .failures(failures[0])
  );

  asrc_gating_group #(.WIDTH(96)) u_output_group (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .enable(output_enable),
    .current(eq_data), .next(sample_valid ? selected : eq_data),
    .checks(checks[1]), .failures(failures[1])
  );

  // decision taken and standing
  // The decision follows the 64-cycle window by a few stages (total, deviations, decision), so
  // the sums count as holding from 72 cycles of measurement on. Only cycles with all four
  // streams enabled are checked, because the gate also runs while any stream is disabled.
  localparam int DECIDED = 72;

  assign measuring = auto_enable && (|stream_enable) && (&((locked & ~faulted) | ~stream_enable));

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      measured <= 0;
    else if (!measuring || stream_enable != 4'hF)
      measured <= 0;
    else if (measured < DECIDED)
      measured <= measured + 1;
  end

  asrc_gating_hold u_measure_hold (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .enable(measure_enable),
    .hold(measuring && stream_enable == 4'hF && measured == DECIDED),
    .checks(hold_checks[0]), .failures(hold_failures[0])
  );

  asrc_gating_hold u_output_hold (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .enable(output_enable),
    .hold(!sample_valid), .checks(hold_checks[1]), .failures(hold_failures[1])
  );

  final begin
    $display("GATING CHECKS %m: %0d checks, %0d failed", checks[0] + checks[1], failures[0] + failures[1]);
    $display("GATING HOLD CHECKS %m: %0d checks, %0d failed", hold_checks[0] + hold_checks[1],
             hold_failures[0] + hold_failures[1]);
  end

endmodule

// lock detector: average, quiet count and lock
module asrc_gating_lock (
  input logic               clk,
  input logic               rst_n,
  input logic               scan_en,
  input logic               enable,
  input logic               error_valid,
  input logic signed [20:0] step,
  input logic signed [19:0] average,
  input logic               running,
  input logic               average_valid,
  input logic               below,
  input logic               beyond,
  input logic [7:0]         quiet_count,
  input logic               locked
);

  logic signed [19:0] average_next;
  logic [7:0]         quiet_next;
  logic               locked_next;
  logic               error_before;
  int unsigned        checks;
  int unsigned        failures;
  int unsigned        hold_checks;
  int unsigned        hold_failures;

  always_comb begin
    average_next = error_valid ? average + 20'(step >>> 4) : average;
    quiet_next = quiet_count;
    locked_next = locked;
    if (!running) begin
      quiet_next = '0;
      locked_next = 1'b0;
    end else if (average_valid) begin
      if (!below)
        quiet_next = '0;
      else if (quiet_count != 8'hFF)
        quiet_next = quiet_count + 8'd1;
      locked_next = locked ? !beyond : below && quiet_count == 8'hFF;
    end
  end

  asrc_gating_group #(.WIDTH(29)) u_average_group (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .enable(enable),
    .current({average, quiet_count, locked}), .next({average_next, quiet_next, locked_next}),
    .checks(checks), .failures(failures)
  );

  // a new error, the judgement of the average that follows it, and the clear while not running
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      error_before <= 1'b0;
    else
      error_before <= error_valid;
  end

  asrc_gating_hold u_average_hold (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .enable(enable),
    .hold(running && !error_valid && !error_before), .checks(hold_checks), .failures(hold_failures)
  );

  final begin
    $display("GATING CHECKS %m: %0d checks, %0d failed", checks, failures);
    $display("GATING HOLD CHECKS %m: %0d checks, %0d failed", hold_checks, hold_failures);
  end

endmodule

// streams in use: acquisition and settle counters
module asrc_gating_use
  import asrc_pkg::*;
(
  input logic             clk,
  input logic             rst_n,
  input logic             scan_en,
  input logic             enable,
  input logic             restart,
  input logic [3:0]       stream_enable,
  input logic [3:0]       locked,
  input logic [3:0]       running,
  input logic [3:0]       steering,
  input logic [3:0]       fault_start,
  input logic [12:0]      acquire_count,
  input logic             acquired,
  input logic [3:0][12:0] settle_count
);

  logic [12:0]      acquire_next;
  logic             acquired_next;
  logic [3:0][12:0] settle_next;
  logic             acquire_full;
  logic [3:0]       settle_full;
  int unsigned      checks;
  int unsigned      failures;
  int unsigned      hold_checks;
  int unsigned      hold_failures;

  always_comb begin
    acquire_next = acquire_count;
    acquired_next = acquired;
    if (restart) begin
      acquire_next = '0;
      acquired_next = 1'b0;
    end else begin
      if ((|stream_enable) && (&(locked | ~stream_enable))) begin
        if (acquire_count != 13'(ACQUIRED_CYCLES))
          acquire_next = acquire_count + 13'd1;
      end else begin
        acquire_next = '0;
      end
      if (acquire_count == 13'(ACQUIRED_CYCLES))
        acquired_next = 1'b1;
    end

    for (int stream = 0; stream < 4; stream++) begin
      if (steering[stream] || !running[stream] || fault_start[stream])
        settle_next[stream] = '0;
      else if (settle_count[stream] != 13'(LOCK_SETTLED_CYCLES))
        settle_next[stream] = settle_count[stream] + 13'd1;
      else
        settle_next[stream] = settle_count[stream];
    end
  end

  asrc_gating_group #(.WIDTH(66)) u_count_group (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .enable(enable),
    .current({acquire_count, acquired, settle_count}), .next({acquire_next, acquired_next, settle_next}),
    .checks(checks), .failures(failures)
  );

  // counts at their end while what they count goes on
  assign acquire_full = !restart && acquired && acquire_count == 13'(ACQUIRED_CYCLES)
                        && (|stream_enable) && (&(locked | ~stream_enable));

  for (genvar stream = 0; stream < 4; stream++) begin : g_settle
    assign settle_full[stream] = running[stream] && !steering[stream] && !fault_start[stream]
                                 && settle_count[stream] == 13'(LOCK_SETTLED_CYCLES);
  end

  asrc_gating_hold u_count_hold (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .enable(enable),
    .hold(acquire_full && (&settle_full)), .checks(hold_checks), .failures(hold_failures)
  );

  final begin
    $display("GATING CHECKS %m: %0d checks, %0d failed", checks, failures);
    $display("GATING HOLD CHECKS %m: %0d checks, %0d failed", hold_checks, hold_failures);
  end

endmodule

// register block: sequencer, reply and configuration registers
module asrc_gating_regs (
  input logic        clk,
  input logic        rst_n,
  input logic        handshake_rst_n,
  input logic        scan_en,
  input logic        access_enable,
  input logic        config_enable,
  input logic        clear_n,
  input logic        request_sync,
  input logic        acknowledge,
  input logic        access_write,
  input logic [11:0] access_addr,
  input logic [20:0] access_wdata,
  input logic [2:0]  wake_count,
  input logic [1:0]  state,
  input logic        abandoned,
  input logic        command_write,
  input logic [11:0] command_addr,
  input logic [20:0] command_wdata,
  input logic [31:0] read_value,
  input logic [31:0] register_value,
  input logic [3:0]  ack_seen,
  input logic [3:0]  ack_all,
  input logic        coef_req,
  input logic        coef_write,
  input logic [7:0]  coef_phase,
  input logic [2:0]  coef_tap,
  input logic [11:0] coef_wdata,
  input logic [3:0]  coef_ack,
  input logic [1:0]  coef_select,
  input logic [11:0] coef_selected,
  input logic        finish,
  input logic [31:0] reply_data,
  input logic        write_strobe,
  input logic [3:0]  stream_enable,
  input logic        auto_enable,
  input logic        manual_recovery,
  input logic [8:0]  gain_kp_common,
  input logic [8:0]  gain_ki_common,
  input logic [8:0]  gain_kp_diff,
  input logic [8:0]  gain_ki_diff,
  input logic [8:0]  gain_fill,
  input logic [15:0] lock_threshold,
  input logic [11:0] base_delay
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] ACCESS = 2'd1;
  localparam logic [1:0] COEF_WAIT = 2'd2;

  localparam int SEQUENCER_BITS = 3 + 2 + 1 + 1 + 12 + 21 + 32 + 4 + 1 + 1 + 8 + 3 + 12;
  localparam int CONFIG_BITS = 4 + 1 + 1 + 5 * 9 + 16 + 12 + 2;

  logic [2:0]  wake_next;
  logic [1:0]  state_next;
  logic        abandoned_next;
  logic        command_write_next;
  logic [11:0] command_addr_next;
  logic [20:0] command_wdata_next;
  logic [31:0] read_value_next;
  logic [3:0]  ack_seen_next;
  logic        coef_req_next;
  logic        coef_write_next;
  logic [7:0]  coef_phase_next;
  logic [2:0]  coef_tap_next;
  logic [11:0] coef_wdata_next;
  logic [CONFIG_BITS-1:0] config_now;
  logic [CONFIG_BITS-1:0] config_next;
  logic [3:0]  next_enable;
  logic        next_auto;
  logic        next_manual;
  logic [8:0]  next_kp_common;
  logic [8:0]  next_ki_common;
  logic [8:0]  next_kp_diff;
  logic [8:0]  next_ki_diff;
  logic [8:0]  next_fill;
  logic [15:0] next_threshold;
  logic [11:0] next_delay;
  logic [1:0]  next_select;
  logic        config_write;
  int unsigned awake;
  int unsigned checks [3];
  int unsigned failures [3];
  int unsigned hold_checks [2];
  int unsigned hold_failures [2];

  // sequencer, outside its synchronous clear
  always_comb begin
    wake_next = wake_count;
    state_next = state;
    abandoned_next = abandoned;
    command_write_next = command_write;
    command_addr_next = command_addr;
    command_wdata_next = command_wdata;
    read_value_next = read_value;
    ack_seen_next = ack_seen;
    coef_req_next = 1'b0;
    coef_write_next = coef_write;
    coef_phase_next = coef_phase;
    coef_tap_next = coef_tap;
    coef_wdata_next = coef_wdata;
    if (!wake_count[2])
      wake_next = wake_count + 3'd1;
    if (state != IDLE && !request_sync)
      abandoned_next = 1'b1;
    case (state)
      IDLE: begin
        if (wake_count[2] && request_sync && !acknowledge) begin
          command_write_next = access_write;
          command_addr_next = access_addr;
          command_wdata_next = access_wdata;
          abandoned_next = 1'b0;
          state_next = ACCESS;
        end
      end
      ACCESS: begin
        if (command_addr[11]) begin
          coef_req_next = 1'b1;
          coef_write_next = command_write;
          coef_phase_next = command_addr[10:3];
          coef_tap_next = command_addr[2:0];
          coef_wdata_next = command_wdata[11:0];
          ack_seen_next = '0;
          read_value_next = '0;
          state_next = COEF_WAIT;
        end else begin
          read_value_next = command_write ? 32'd0 : register_value;
          state_next = 2'd3;
        end
      end
      COEF_WAIT: begin
        ack_seen_next = ack_all;
        if (coef_ack[coef_select] && !command_write)
          read_value_next = {{20{coef_selected[11]}}, coef_selected};
        if (&ack_all)
          state_next = 2'd3;
      end
      default: state_next = IDLE;
    endcase
  end

  // configuration registers
  assign config_now = {stream_enable, auto_enable, manual_recovery, gain_kp_common, gain_ki_common,
                       gain_kp_diff, gain_ki_diff, gain_fill, lock_threshold, base_delay, coef_select};

  always_comb begin
    {next_enable, next_auto, next_manual, next_kp_common, next_ki_common, next_kp_diff, next_ki_diff,
     next_fill, next_threshold, next_delay, next_select} = config_now;
    if (write_strobe) begin
      case (command_addr)
        12'h001: {next_manual, next_auto, next_enable} = command_wdata[5:0];
        12'h004: next_kp_common = command_wdata[8:0];
        12'h005: next_ki_common = command_wdata[8:0];
        12'h006: next_kp_diff = command_wdata[8:0];
        12'h007: next_ki_diff = command_wdata[8:0];
        12'h008: next_fill = command_wdata[8:0];
        12'h009: next_threshold = command_wdata[15:0];
        12'h00A: next_delay = {command_wdata[14:12], command_wdata[10:8], command_wdata[6:4], command_wdata[2:0]};
        12'h00B: next_select = command_wdata[1:0];
        default: ;
      endcase
    end
  end

  assign config_next = {next_enable, next_auto, next_manual, next_kp_common, next_ki_common, next_kp_diff,
                        next_ki_diff, next_fill, next_threshold, next_delay, next_select};

  asrc_gating_group #(.WIDTH(SEQUENCER_BITS)) u_sequencer_group (
    .clk(clk), .rst_n(clear_n), .scan_en(scan_en), .enable(access_enable),
    .current({wake_count, state, abandoned, command_write, command_addr, command_wdata, read_value,
              ack_seen, coef_req, coef_write, coef_phase, coef_tap, coef_wdata}),
    .next({wake_next, state_next, abandoned_next, command_write_next, command_addr_next, command_wdata_next,
           read_value_next, ack_seen_next, coef_req_next, coef_write_next, coef_phase_next, coef_tap_next,
           coef_wdata_next}),
    .checks(checks[0]), .failures(failures[0])
  );

  asrc_gating_group #(.WIDTH(32)) u_reply_group (
    .clk(clk), .rst_n(handshake_rst_n), .scan_en(scan_en), .enable(access_enable),
    .current(reply_data), .next(finish ? read_value : reply_data),
    .checks(checks[1]), .failures(failures[1])
  );

  asrc_gating_group #(.WIDTH(CONFIG_BITS)) u_config_group (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .enable(config_enable),
    .current(config_now), .next(config_next), .checks(checks[2]), .failures(failures[2])
  );

  // sequencer: idle with no request waiting, once the wake-up after the clear is over
  // No command reaches the partitions before the eighth edge after the core reset, so the
  // wake-up is taken as over from the eighth edge after the clear.
  always @(posedge clk) begin
    if (clear_n !== 1'b1)
      awake <= 0;
    else if (awake < 8)
      awake <= awake + 1;
  end

  asrc_gating_hold u_access_hold (
    .clk(clk), .rst_n(clear_n), .scan_en(scan_en), .enable(access_enable),
    .hold(awake == 8 && state == IDLE && !(request_sync && !acknowledge)),
    .checks(hold_checks[0]), .failures(hold_failures[0])
  );

  // configuration: a register write outside the coefficients
  // Writes that the register map ignores (ID, STATUS, SLIP, LEVEL, DELAY, unlisted) also open
  // the gate and load the registers with their own values, so they count as writes here.
  assign config_write = state == ACCESS && command_write && !command_addr[11];

  asrc_gating_hold u_config_hold (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .enable(config_enable),
    .hold(!config_write), .checks(hold_checks[1]), .failures(hold_failures[1])
  );

  final begin
    $display("GATING CHECKS %m: %0d checks, %0d failed", checks.sum(), failures.sum());
    $display("GATING HOLD CHECKS %m: %0d checks, %0d failed", hold_checks.sum(), hold_failures.sum());
  end

endmodule

// joint estimator: common and differential parts
module asrc_gating_estimator (
  input logic             clk,
  input logic             rst_n,
  input logic             scan_en,
  input logic             enable,
  input logic             error_valid,
  input logic [17:0]      error_sum,
  input logic [3:0][15:0] used,
  input logic [3:0][16:0] own_twice,
  input logic [3:0][15:0] own_once,
  input logic [17:0]      common,
  input logic [3:0][18:0] differential
);

  logic [17:0]      common_next;
  logic [3:0][18:0] differential_next;
  int unsigned      checks;
  int unsigned      failures;
  int unsigned      hold_checks;
  int unsigned      hold_failures;

  always_comb begin
    common_next = error_valid ? error_sum : common;
    for (int stream = 0; stream < 4; stream++) begin
      differential_next[stream] = 19'($signed(own_twice[stream])) + 19'($signed(own_once[stream]));
      for (int other = 0; other < 4; other++)
        if (other != stream)
          differential_next[stream] = differential_next[stream] - 19'($signed(used[other]));
      if (!error_valid)
        differential_next[stream] = differential[stream];
    end
  end

  asrc_gating_group #(.WIDTH(94)) u_estimate_group (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .enable(enable),
    .current({common, differential}), .next({common_next, differential_next}),
    .checks(checks), .failures(failures)
  );

  asrc_gating_hold u_estimate_hold (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .enable(enable),
    .hold(!error_valid), .checks(hold_checks), .failures(hold_failures)
  );

  final begin
    $display("GATING CHECKS %m: %0d checks, %0d failed", checks, failures);
    $display("GATING HOLD CHECKS %m: %0d checks, %0d failed", hold_checks, hold_failures);
  end

endmodule

// timing detector: sample products and error
module asrc_gating_detector (
  input logic               clk,
  input logic               rst_n,
  input logic               scan_en,
  input logic               sample_enable,
  input logic               product_enable,
  input logic               sample_valid,
  input logic signed [11:0] sample_i,
  input logic signed [11:0] sample_q,
  input logic signed [11:0] previous_i,
  input logic signed [11:0] previous_q,
  input logic signed [23:0] product_i,
  input logic signed [23:0] product_q,
  input logic               product_valid,
  input logic               product_symbol,
  input logic               active,
  input logic signed [24:0] pair_sum,
  input logic signed [24:0] previous_pair,
  input logic signed [25:0] difference,
  input logic signed [15:0] error
);

  logic signed [23:0] product_i_next;
  logic signed [23:0] product_q_next;
  logic [71:0]        sample_now;
  logic [71:0]        sample_next;
  logic [24:0]        pair_next;
  logic [15:0]        error_next;
  logic               sample_before;
  int unsigned        checks [2];
  int unsigned        failures [2];
  int unsigned        hold_checks [2];
  int unsigned        hold_failures [2];

  assign product_i_next = sample_i * previous_i;
  assign product_q_next = sample_q * previous_q;
  assign sample_now = {previous_i, previous_q, product_i, product_q};
  assign sample_next = sample_valid ? {sample_i, sample_q, product_i_next, product_q_next} : sample_now;
  assign pair_next = product_valid ? pair_sum : previous_pair;
  assign error_next = product_symbol ? (active ? difference[25:10] : 16'd0) : error;

  asrc_gating_group #(.WIDTH(72)) u_sample_group (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .enable(sample_enable),
    .current(sample_now), .next(sample_next), .checks(checks[0]), .failures(failures[0])
  );

  asrc_gating_group #(.WIDTH(41)) u_product_group (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .enable(product_enable),
    .current({previous_pair, error}), .next({pair_next, error_next}),
    .checks(checks[1]), .failures(failures[1])
  );

  // samples load with the partition's output, the products one cycle later
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sample_before <= 1'b0;
    else
      sample_before <= sample_valid;
  end

  asrc_gating_hold u_sample_hold (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .enable(sample_enable),
    .hold(!sample_valid), .checks(hold_checks[0]), .failures(hold_failures[0])
  );

  asrc_gating_hold u_product_hold (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .enable(product_enable),
    .hold(!sample_before), .checks(hold_checks[1]), .failures(hold_failures[1])
  );

  final begin
    $display("GATING CHECKS %m: %0d checks, %0d failed", checks[0] + checks[1], failures[0] + failures[1]);
    $display("GATING HOLD CHECKS %m: %0d checks, %0d failed", hold_checks[0] + hold_checks[1],
             hold_failures[0] + hold_failures[1]);
  end

endmodule

// coefficient bank: read data register at the macro
module asrc_gating_coef_ram (
  input logic        clk,
  input logic        scan_en,
  input logic        enable,
  input logic        memory_enable,
  input logic [47:0] port_data,
  input logic [47:0] read_data
);

  logic        accessed_before;
  int unsigned checks;
  int unsigned failures;
  int unsigned hold_checks;
  int unsigned hold_failures;

  // the macro's output is unknown until its first read, and the register with it
  asrc_gating_group #(.WIDTH(48)) u_read_group (
    .clk(clk), .rst_n(!$isunknown(port_data)), .scan_en(scan_en), .enable(enable),
    .current(read_data), .next(port_data), .checks(checks), .failures(failures)
  );

  // clocked only in the cycle after an access
  always @(posedge clk)
    accessed_before <= memory_enable;

  asrc_gating_hold u_read_hold (
    .clk(clk), .rst_n(1'b1), .scan_en(scan_en), .enable(enable),
    .hold(!accessed_before), .checks(hold_checks), .failures(hold_failures)
  );

  final begin
    $display("GATING CHECKS %m: %0d checks, %0d failed", checks, failures);
    $display("GATING HOLD CHECKS %m: %0d checks, %0d failed", hold_checks, hold_failures);
  end

endmodule

// interpolator: sums of two and four products and totals against an ungated copy of the pipeline
module asrc_gating_interpolator
  import asrc_pkg::*;
(
  input logic                                         clk,
  input logic                                         scan_en,
  input logic                                         read_clear,
  input logic                                         pair_enable,
  input logic                                         half_enable,
  input logic                                         total_enable,
  input logic [7:0]                                   valid_pipe,
  input logic [TAPS-1:0][COEF_BITS-1:0]               coefficients,
  input logic [TAPS-1:0][2*SAMPLE_BITS-1:0]           window,
  input logic [(TAPS+1)/2-1:0][COEF_BITS+SAMPLE_BITS:0] pair_i,
  input logic [(TAPS+1)/2-1:0][COEF_BITS+SAMPLE_BITS:0] pair_q,
  input logic [(TAPS+3)/4-1:0][COEF_BITS+SAMPLE_BITS+1:0] half_i,
  input logic [(TAPS+3)/4-1:0][COEF_BITS+SAMPLE_BITS+1:0] half_q,
  input logic [26:0]                                  sum_i,
  input logic [26:0]                                  sum_q
);

  localparam int PRODUCT_BITS = COEF_BITS + SAMPLE_BITS;
  localparam int GROUPS = (TAPS + 1) / 2;
  localparam int HALVES = (GROUPS + 1) / 2;
  localparam int REPORTS = 5;

  typedef logic [GROUPS-1:0][PRODUCT_BITS:0] pairs_t;
  typedef logic [HALVES-1:0][PRODUCT_BITS+1:0] halves_t;

  pairs_t      copy_pair_i;
  pairs_t      copy_pair_q;
  halves_t     copy_half_i;
  halves_t     copy_half_q;
  logic [26:0] copy_sum_i;
  logic [26:0] copy_sum_q;
  int unsigned checks = 0;
  int unsigned failures = 0;
  int unsigned hold_checks [3];
  int unsigned hold_failures [3];

  function automatic pairs_t pair(input logic [TAPS-1:0][COEF_BITS-1:0] coefficient,
                                  input logic [TAPS-1:0][2*SAMPLE_BITS-1:0] sample, input bit upper);
    pairs_t sum;
    logic [SAMPLE_BITS-1:0] part;
    logic signed [PRODUCT_BITS-1:0] product;
    sum = '0;
    for (int tap = 0; tap < TAPS; tap++) begin
      part = upper ? sample[tap][2*SAMPLE_BITS-1:SAMPLE_BITS] : sample[tap][SAMPLE_BITS-1:0];
      product = $signed(coefficient[tap]) * $signed(part);
      sum[tap / 2] += (PRODUCT_BITS + 1)'(product);
    end
    return sum;
  endfunction

  function automatic halves_t half(input pairs_t pairs);
    halves_t sum;
    sum = '0;
    for (int index = 0; index < GROUPS; index++)
      sum[index / 2] += (PRODUCT_BITS + 2)'(signed'(pairs[index]));
    return sum;
  endfunction

  function automatic logic [26:0] total(input halves_t halves);
    logic [26:0] sum = '0;
    for (int index = 0; index < HALVES; index++)
      sum += 27'(signed'(halves[index]));
    return sum;
  endfunction

  // stages that carry unloaded coefficients are unknown in the copy too, and are left out
  task automatic compare(input string stage, input logic [53:0] real_value, input logic [53:0] copy_value);
    if ($isunknown(copy_value))
      return;
    checks++;
    if (real_value !== copy_value) begin
      failures++;
      if (failures <= REPORTS)
        $error("%0.3f ns, gating check %m: %s %h, ungated pipeline %h", $realtime, stage, real_value, copy_value);
    end
  endtask

  // a stage is compared in the cycle that it carries a strobe
  always @(posedge clk) begin
    if (valid_pipe[5] === 1'b1)
      for (int index = 0; index < GROUPS; index++)
        compare($sformatf("sum of two %0d", index), {pair_i[index], pair_q[index]}, {copy_pair_i[index], copy_pair_q[index]});
    if (valid_pipe[6] === 1'b1)
      for (int index = 0; index < HALVES; index++)
        compare($sformatf("sum of four %0d", index), {half_i[index], half_q[index]}, {copy_half_i[index], copy_half_q[index]});
    if (valid_pipe[7] === 1'b1)
      compare("total", {sum_i, sum_q}, {copy_sum_i, copy_sum_q});

    copy_pair_i <= pair(coefficients, window, 1'b0);
    copy_pair_q <= pair(coefficients, window, 1'b1);
    copy_half_i <= half(copy_pair_i);
    copy_half_q <= half(copy_pair_q);
    copy_sum_i <= total(copy_half_i);
    copy_sum_q <= total(copy_half_q);
  end

  // each stage clocked only in the cycle that carries a strobe, or on the clear
  asrc_gating_hold u_pair_hold (
    .clk(clk), .rst_n(1'b1), .scan_en(scan_en), .enable(pair_enable),
    .hold(!valid_pipe[4] && !read_clear), .checks(hold_checks[0]), .failures(hold_failures[0])
  );

  asrc_gating_hold u_half_hold (
    .clk(clk), .rst_n(1'b1), .scan_en(scan_en), .enable(half_enable),
    .hold(!valid_pipe[5] && !read_clear), .checks(hold_checks[1]), .failures(hold_failures[1])
  );

  asrc_gating_hold u_total_hold (
    .clk(clk), .rst_n(1'b1), .scan_en(scan_en), .enable(total_enable),
    .hold(!valid_pipe[6] && !read_clear), .checks(hold_checks[2]), .failures(hold_failures[2])
  );

  final begin
    $display("GATING CHECKS %m: %0d checks, %0d failed", checks, failures);
    $display("GATING HOLD CHECKS %m: %0d checks, %0d failed", hold_checks.sum(), hold_failures.sum());
  end

endmodule

bind asrc_fill_control asrc_gating_fill u_gating_checks (
  .clk            (clk),
  .rst_n          (rst_n),
  .scan_en        (scan_en),
  .fill_enable    (u_fill_gate.enable),
  .step_enable    (u_step_gate.enable),
  .fifo_level     (fifo_level),
  .config_written (gain_moved),
  .loop_moved     (loop_moved),
  .fill_product   (fill_product),
  .gain_fill      (gain_fill),
  .fill           (fill),
  .below          (below),
  .above          (above),
  .step_sum       (step_sum),
  .rate_step      (rate_step)
);

bind asrc_top asrc_gating_top u_gating_checks (
  .clk            (core_clk),
  .rst_n          (core_reset_n),
  .scan_en        (scan_en),
  .rate_enable    ({g_rate[3].u_rate_step_gate.enable, g_rate[2].u_rate_step_gate.enable,
                    g_rate[1].u_rate_step_gate.enable, g_rate[0].u_rate_step_gate.enable}),
  .sum_enable     ({g_rate[3].u_fill.u_step_gate.enable, g_rate[2].u_fill.u_step_gate.enable,
                    g_rate[1].u_fill.u_step_gate.enable, g_rate[0].u_fill.u_step_gate.enable}),
  .steer_down     (steer_down),
  .steer_up       (steer_up),
  .rate_step_sum  ({rate_step_sum[3], rate_step_sum[2], rate_step_sum[1], rate_step_sum[0]}),
  .rate_step      ({rate_step[3], rate_step[2], rate_step[1], rate_step[0]}),
  .rdata_enable   (u_coef_rdata_gate.enable),
  .coef_ack_out   ({coef_ack_out[3], coef_ack_out[2], coef_ack_out[1], coef_ack_out[0]}),
  .coef_rdata_out ({coef_rdata_out[3], coef_rdata_out[2], coef_rdata_out[1], coef_rdata_out[0]}),
  .coef_rdata     ({coef_rdata[3], coef_rdata[2], coef_rdata[1], coef_rdata[0]})
);

bind asrc_output_align asrc_gating_align u_gating_checks (
  .clk            (clk),
  .rst_n          (rst_n),
  .scan_en        (scan_en),
  .measure_enable (u_measure_gate.enable),
  .output_enable  (u_output_gate.enable),
  .measure        (measure),
  .keep           (keep),
  .auto_enable    (auto_enable),
  .locked         (locked),
  .faulted        (faulted),
  .window_done    (window_done),
  .settle         (settle),
  .decided        (decided),
  .stream_enable  (stream_enable),
  .fifo_level     ({fifo_level3, fifo_level2, fifo_level1, fifo_level0}),
  .level_sum      ({level_sum[3], level_sum[2], level_sum[1], level_sum[0]}),
  .lowest_sum     (lowest_sum),
  .deviation      ({deviation[3], deviation[2], deviation[1], deviation[0]}),
  .late           ({late[3], late[2], late[1], late[0]}),
  .sample_valid   (sample_valid),
  .selected       ({selected[3], selected[2], selected[1], selected[0]}),
  .eq_data        ({eq_data3, eq_data2, eq_data1, eq_data0})
);

bind asrc_lock_detector asrc_gating_lock u_gating_checks (
  .clk           (clk),
  .rst_n         (rst_n),
  .scan_en       (scan_en),
  .enable        (u_average_gate.enable),
  .error_valid   (error_valid),
  .step          (step),
  .average       (average),
  .running       (running),
  .average_valid (average_valid),
  .below         (below),
  .beyond        (beyond),
  .quiet_count   (quiet_count),
  .locked        (lock_held)
);

bind asrc_stream_use asrc_gating_use u_gating_checks (
  .clk           (clk),
  .rst_n         (rst_n),
  .scan_en       (scan_en),
  .enable        (u_count_gate.enable),
  .restart       (restart),
  .stream_enable (stream_enable),
  .locked        (locked),
  .running       (running),
  .steering      (steering),
  .fault_start   (fault_start),
  .acquire_count (acquire_count),
  .acquired      (acquired),
  .settle_count  ({g_stream[3].settle_count, g_stream[2].settle_count,
                   g_stream[1].settle_count, g_stream[0].settle_count})
);

bind asrc_regs asrc_gating_regs u_gating_checks (
  .clk             (clk),
  .rst_n           (rst_n),
  .handshake_rst_n (handshake_rst_n),
  .scan_en         (scan_en),
  .access_enable   (u_access_gate.enable),
  .config_enable   (u_config_gate.enable),
  .clear_n         (clear_n),
  .request_sync    (request_sync),
  .acknowledge     (acknowledge),
  .access_write    (access_write),
  .access_addr     (access_addr),
  .access_wdata    (access_wdata),
  .wake_count      (wake_count),
  .state           (state),
  .abandoned       (abandoned),
  .command_write   (command_write),
  .command_addr    (command_addr),
  .command_wdata   (command_wdata),
  .read_value      (read_value),
  .register_value  (register_value),
  .ack_seen        (ack_seen),
  .ack_all         (ack_all),
  .coef_req        (coef_req),
  .coef_write      (coef_write),
  .coef_phase      (coef_phase),
  .coef_tap        (coef_tap),
  .coef_wdata      (coef_wdata),
  .coef_ack        (coef_ack),
  .coef_select     (coef_select),
  .coef_selected   (coef_selected),
  .finish          (finish),
  .reply_data      (reply_data),
  .write_strobe    (write_strobe),
  .stream_enable   (stream_enable),
  .auto_enable     (auto_enable),
  .manual_recovery (manual_recovery),
  .gain_kp_common  (gain_kp_common),
  .gain_ki_common  (gain_ki_common),
  .gain_kp_diff    (gain_kp_diff),
  .gain_ki_diff    (gain_ki_diff),
  .gain_fill       (gain_fill),
  .lock_threshold  (lock_threshold),
  .base_delay      (base_delay)
);

bind asrc_joint_estimator asrc_gating_estimator u_gating_checks (
  .clk          (clk),
  .rst_n        (rst_n),
  .scan_en      (scan_en),
  .enable       (u_estimate_gate.enable),
  .error_valid  (error_valid),
  .error_sum    (error_sum),
  .used         ({used[3], used[2], used[1], used[0]}),
  .own_twice    ({own_twice[3], own_twice[2], own_twice[1], own_twice[0]}),
  .own_once     ({own_once[3], own_once[2], own_once[1], own_once[0]}),
  .common       (common),
  .differential ({differential3, differential2, differential1, differential0})
);

bind asrc_timing_detector asrc_gating_detector u_gating_checks (
  .clk            (clk),
  .rst_n          (rst_n),
  .scan_en        (scan_en),
  .sample_enable  (u_sample_gate.enable),
  .product_enable (u_product_gate.enable),
  .sample_valid   (sample_valid),
  .sample_i       (sample_i),
  .sample_q       (sample_q),
  .previous_i     (previous_i),
  .previous_q     (previous_q),
  .product_i      (product_i),
  .product_q      (product_q),
  .product_valid  (product_valid),
  .product_symbol (product_symbol),
  .active         (active),
  .pair_sum       (pair_sum),
  .previous_pair  (previous_pair),
  .difference     (difference),
  .error          (error)
);

bind asrc_coef_ram asrc_gating_coef_ram u_gating_checks (
  .clk           (clk),
  .scan_en       (scan_en),
  .enable        (u_read_gate.enable),
  .memory_enable (u_ram.A_MEN),
  .port_data     (port_data),
  .read_data     (read_data)
);

bind asrc_interpolator asrc_gating_interpolator u_gating_checks (
  .clk          (core_clk),
  .scan_en      (scan_en),
  .read_clear   (read_clear),
  .pair_enable  (u_pair_gate.enable),
  .half_enable  (u_half_gate.enable),
  .total_enable (u_total_gate.enable),
  .valid_pipe   (valid_pipe),
  .coefficients (coefficients),
  .window       (window),
  .pair_i       (u_adder_tree_i.pair_sum),
  .pair_q       (u_adder_tree_q.pair_sum),
  .half_i       (u_adder_tree_i.half_sum),
  .half_q       (u_adder_tree_q.half_sum),
  .sum_i        (sum_i),
  .sum_q        (sum_q)
);
