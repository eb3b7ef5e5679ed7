module asrc_regs
  import asrc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        request,
  input  logic        access_write,
  input  logic [11:0] access_addr,
  input  logic [20:0] access_wdata,
  output logic        acknowledge,
  output logic [31:0] reply_data,

  output logic [3:0]  stream_enable,
  output logic        auto_enable,
  output logic        manual_recovery,
  output logic [8:0]  gain_kp_common,
  output logic [8:0]  gain_ki_common,
  output logic [8:0]  gain_kp_diff,
  output logic [8:0]  gain_ki_diff,
  output logic [8:0]  gain_fill,
  output logic [15:0] lock_threshold,
  output logic [11:0] base_delay,
  output logic        config_moved,

  input  logic [3:0]  running,
  input  logic [3:0]  locked,
  input  logic [3:0]  in_use,
  input  logic [3:0]  slip_empty,
  input  logic [3:0]  slip_full,
  input  logic [8:0]  fifo_level0,
  input  logic [8:0]  fifo_level1,
  input  logic [8:0]  fifo_level2,
  input  logic [8:0]  fifo_level3,
  input  logic [11:0] delay,

  output logic        coef_req,
  output logic        coef_write,
  output logic [7:0]  coef_phase,
  output logic [2:0]  coef_tap,
  output logic [11:0] coef_wdata,
  input  logic [3:0]  coef_ack,
  input  logic [11:0] coef_rdata0,
  input  logic [11:0] coef_rdata1,
  input  logic [11:0] coef_rdata2,
  input  logic [11:0] coef_rdata3
);

  localparam logic [31:0] BLOCK_ID = 32'h41535243;

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    COEF_WAIT,
    REPLY
  } state_t;

  logic        handshake_rst_n;
  logic        request_sync;
  logic        clear_n;
  logic [2:0]  wake_count;
  state_t      state;
  logic        abandoned;
  logic        command_write;
  logic [11:0] command_addr;
  logic [20:0] command_wdata;
  // the value read, as its low half, an ID flag and a sign-extension flag
  logic [17:0] read_value;
  logic [17:0] reply_value;
  logic        reply_step;
  logic [31:0] register_value;
  logic [3:0]  ack_seen;
  logic [3:0]  coef_ack_in;
  logic [3:0]  ack_all;
  logic [11:0] coef_selected;
  logic [1:0]  coef_select;
  logic [7:0]  slip_seen;
  logic        all_locked;
  logic        finish;
  logic        write_strobe;
  logic        access_clk;
  logic        config_clk;

  // handshake side, cleared by the cfg reset alone
  asrc_reset_sync u_handshake_reset (
    .clk       (clk),
    .rst_in_n  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (handshake_rst_n)
  );

  // The request synchronizer and the acknowledge take no reset, because they feed the
  // sequencer, which the cfg reset must not reach within a core_clk capture window. The
  // cfg reset drops the request, and that reaches them through the synchronizer.
  asrc_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (request),
    .data_out (request_sync)
  );

  // A core reset that asserts within the edge at which read_value loads can leave it
  // mixing old and reset bits, and it clears only on the registered clear. So the reply
  // passes read_value through reply_value and takes it one edge later, only while the
  // registered clear is high: a reset seen at the load has then certainly reached it.
  assign finish = state == REPLY && reply_step && clear_n && !abandoned && request_sync;

  always_ff @(posedge clk) begin
    acknowledge <= request_sync && (acknowledge || finish);
  end

  always_ff @(posedge access_clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      reply_data <= '0;
    end else if (finish) begin
      reply_data[31:16] <= reply_value[17] ? BLOCK_ID[31:16] : {16{reply_value[16] & reply_value[15]}};
      reply_data[15:0] <= reply_value[15:0];
    end
  end

  // registers that feed the handshake side take the core reset one cycle
  // late as a synchronous clear, so that it never lands in the
  // acknowledge's setup window
  always_ff @(posedge clk) begin
    clear_n <= rst_n;
  end

  // sequencer and reply, clocked only through an access
  // The gate also runs while the wake count rises and through the clear,
  // because those load the sequencer outside an access.
  asrc_clock_gate u_access_gate (
    .clk       (clk),
    .enable    (!clear_n || !wake_count[2] || state != IDLE || (request_sync && !acknowledge)),
    .scan_en   (scan_en),
    .gated_clk (access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (!clear_n) begin
      wake_count <= '0;
      state <= IDLE;
      abandoned <= 1'b0;
      command_write <= 1'b0;
      command_addr <= '0;
      command_wdata <= '0;
      read_value <= '0;
      reply_value <= '0;
      reply_step <= 1'b0;
      ack_seen <= '0;
      coef_ack_in <= '0;
      coef_req <= 1'b0;
      coef_write <= 1'b0;
      coef_phase <= '0;
      coef_tap <= '0;
      coef_wdata <= '0;
    end else begin
      if (!wake_count[2]) begin
        wake_count <= wake_count + 3'd1;
      end
      coef_req <= 1'b0;
      coef_ack_in <= coef_ack;
      reply_value <= read_value;
      if (state != IDLE && !request_sync) begin
        abandoned <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (wake_count[2] && request_sync && !acknowledge) begin
            command_write <= access_write;
            command_addr <= access_addr;
            command_wdata <= access_wdata;
            abandoned <= 1'b0;
            state <= ACCESS;
          end
        end
        ACCESS: begin
          if (command_addr[11]) begin
            coef_req <= 1'b1;
            coef_write <= command_write;
            coef_phase <= command_addr[10:3];
            coef_tap <= command_addr[2:0];
            coef_wdata <= command_wdata[11:0];
            ack_seen <= '0;
            read_value <= '0;
            state <= COEF_WAIT;
          end else begin
            read_value <= command_write ? 18'd0 : {command_addr == 12'h000, 1'b0, register_value[15:0]};
            state <= REPLY;
          end
        end
        COEF_WAIT: begin
          ack_seen <= ack_all;
          if (coef_ack_in[coef_select] && !command_write) begin
            read_value <= {1'b0, 1'b1, {4{coef_selected[11]}}, coef_selected};
          end
          if (&ack_all) begin
            state <= REPLY;
          end
        end
        default: begin
          // REPLY: reply_value takes read_value, and the reply goes out at the next edge
          reply_step <= !reply_step;
          if (reply_step) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // the partitions' acknowledges clear at once on a core reset, so the sequencer takes
  // them through a register that clears on the registered clear like itself
  assign ack_all = ack_seen | coef_ack_in;

  always_comb begin
    case (coef_select)
      2'd0: coef_selected = coef_rdata0;
      2'd1: coef_selected = coef_rdata1;
      2'd2: coef_selected = coef_rdata2;
      default: coef_selected = coef_rdata3;
    endcase
  end

  // configuration registers
  assign write_strobe = state == ACCESS && command_write && !command_addr[11];

  // the gate also opens in reset, so that a simulation that starts in reset
  // with no reset edge still loads the reset values
  asrc_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (write_strobe || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_enable <= 4'hF;
      auto_enable <= 1'b1;
      manual_recovery <= 1'b0;
      gain_kp_common <= KP_COMMON_RESET;
      gain_ki_common <= KI_COMMON_RESET;
      gain_kp_diff <= KP_DIFF_RESET;
      gain_ki_diff <= KI_DIFF_RESET;
      gain_fill <= K_FILL_RESET;
      lock_threshold <= LOCK_THRESHOLD_RESET;
      base_delay <= '0;
      coef_select <= '0;
    end else if (write_strobe) begin
      case (command_addr)
        12'h001: begin
          stream_enable <= command_wdata[3:0];
          auto_enable <= command_wdata[4];
          manual_recovery <= command_wdata[5];
        end
        12'h004: gain_kp_common <= command_wdata[8:0];
        12'h005: gain_ki_common <= command_wdata[8:0];
        12'h006: gain_kp_diff <= command_wdata[8:0];
        12'h007: gain_ki_diff <= command_wdata[8:0];
        12'h008: gain_fill <= command_wdata[8:0];
        12'h009: lock_threshold <= command_wdata[15:0];
        12'h00A: base_delay <= {command_wdata[14:12], command_wdata[10:8], command_wdata[6:4], command_wdata[2:0]};
        12'h00B: coef_select <= command_wdata[1:0];
        default: begin
        end
      endcase
    end
  end

  // high after a configuration write and after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_moved <= 1'b1;
    end else begin
      config_moved <= write_strobe;
    end
  end

  // a slip in the cycle of a clearing write still sets its bit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slip_seen <= '0;
    end else if (write_strobe && command_addr == 12'h003) begin
      slip_seen <= (slip_seen & ~command_wdata[7:0]) | {slip_full, slip_empty};
    end else begin
      slip_seen <= slip_seen | {slip_full, slip_empty};
    end
  end

  // read decode
  assign all_locked = (|stream_enable) && (&(locked | ~stream_enable));

  always_comb begin
    case (command_addr)
      12'h000: register_value = BLOCK_ID;
      12'h001: register_value = {26'd0, manual_recovery, auto_enable, stream_enable};
      12'h002: register_value = {19'd0, in_use, all_locked, locked, running};
      12'h003: register_value = {24'd0, slip_seen};
      12'h004: register_value = {23'd0, gain_kp_common};
      12'h005: register_value = {23'd0, gain_ki_common};
      12'h006: register_value = {23'd0, gain_kp_diff};
      12'h007: register_value = {23'd0, gain_ki_diff};
      12'h008: register_value = {23'd0, gain_fill};
      12'h009: register_value = {16'd0, lock_threshold};
      12'h00A: register_value = {17'd0, base_delay[11:9], 1'b0, base_delay[8:6], 1'b0, base_delay[5:3], 1'b0, base_delay[2:0]};
      12'h00B: register_value = {30'd0, coef_select};
      12'h00C: register_value = {23'd0, fifo_level0};
      12'h00D: register_value = {23'd0, fifo_level1};
      12'h00E: register_value = {23'd0, fifo_level2};
      12'h00F: register_value = {23'd0, fifo_level3};
      12'h010: register_value = {29'd0, delay[2:0]};
      12'h011: register_value = {29'd0, delay[5:3]};
      12'h012: register_value = {29'd0, delay[8:6]};
      12'h013: register_value = {29'd0, delay[11:9]};
      default: register_value = '0;
    endcase
  end

endmodule
