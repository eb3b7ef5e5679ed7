`timescale 1ns/1ps

// Register access time of the port and the core side's sequencer alone. The master drives
// reg_req from a cfg_clk register and takes reg_ack at the first cfg_clk edge that shows it
// changed; an access counts the cfg_clk edges from the one that raises reg_req to the one
// that sees reg_ack low again, when the next access can start.
module access_time_probe;

  real core_period_ns;
  real core_phase_ns;
  int  accesses;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  logic        reg_req = 1'b0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        request;
  logic        access_write;
  logic [11:0] access_addr;
  logic [20:0] access_wdata;
  logic        acknowledge;
  logic [31:0] reply_data;

  int counts [int];
  int edges;
  int done;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 7.272;
    if (!$value$plusargs("phase_ns=%f", core_phase_ns))
      core_phase_ns = 1.3;
    if (!$value$plusargs("accesses=%d", accesses))
      accesses = 800;
    #(core_phase_ns);
    forever #(core_period_ns / 2.0) core_clk = !core_clk;
  end

  always #10.0 cfg_clk = !cfg_clk;

  asrc_reg_port u_reg_port (
    .cfg_clk (cfg_clk), .cfg_rst_n (cfg_rst_n), .test_mode (1'b0),
    .reg_req (reg_req), .reg_write (1'b0), .reg_addr (12'h000), .reg_wdata (32'h0),
    .reg_ack (reg_ack), .reg_rdata (reg_rdata),
    .request (request), .access_write (access_write), .access_addr (access_addr),
    .access_wdata (access_wdata), .acknowledge (acknowledge), .reply_data (reply_data)
  );

  asrc_regs u_regs (
    .clk (core_clk), .rst_n (core_rst_n), .cfg_rst_n (cfg_rst_n), .test_mode (1'b0), .scan_en (1'b0),
    .request (request), .access_write (access_write), .access_addr (access_addr),
    .access_wdata (access_wdata), .acknowledge (acknowledge), .reply_data (reply_data),
    .stream_enable (), .auto_enable (), .manual_recovery (), .gain_kp_common (), .gain_ki_common (),
    .gain_kp_diff (), .gain_ki_diff (), .gain_fill (), .lock_threshold (), .base_delay (),
    .config_moved (),
    .running (4'h0), .locked (4'h0), .in_use (4'h0), .slip_empty (4'h0), .slip_full (4'h0),
    .fifo_level0 (9'd0), .fifo_level1 (9'd0), .fifo_level2 (9'd0), .fifo_level3 (9'd0), .delay (12'd0),
    .coef_req (), .coef_write (), .coef_phase (), .coef_tap (), .coef_wdata (),
    .coef_ack (4'h0), .coef_rdata0 (12'd0), .coef_rdata1 (12'd0), .coef_rdata2 (12'd0), .coef_rdata3 (12'd0)
  );

  // master
  typedef enum {START, WAIT_HIGH, WAIT_LOW} phase_t;
  phase_t phase = START;

  initial begin
    #200.0;
    cfg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    #1000.0;
    done = 0;
    @(posedge cfg_clk);
    while (done < accesses) begin
      case (phase)
        START: begin
          reg_req <= 1'b1;
          edges = 0;
          phase = WAIT_HIGH;
        end
        WAIT_HIGH: if (reg_ack === 1'b1) begin
          reg_req <= 1'b0;
          phase = WAIT_LOW;
        end
        WAIT_LOW: if (reg_ack === 1'b0) begin
          if (reg_rdata !== 32'h41535243)
            $display("ERROR access %0d read %h", done, reg_rdata);
          counts[edges] = counts.exists(edges) ? counts[edges] + 1 : 1;
          done++;
          reg_req <= 1'b1;
          edges = 0;
          phase = WAIT_HIGH;
        end
      endcase
      @(posedge cfg_clk);
      edges++;
    end
    foreach (counts[n])
      $display("ACCESS core_clk %0.3f ns: %0d of %0d reads of ID took %0d cfg_clk cycles", core_period_ns, counts[n],
               accesses, n);
    $finish;
  end

  // edges of the core side, from the request register
  realtime request_rise;
  always @(posedge request) request_rise = $realtime;
  int core_edges;
  always @(posedge core_clk) core_edges = request ? core_edges + 1 : 0;
  always @(posedge acknowledge)
    if (done < 3)
      $display("EDGES acknowledge rises after core_clk edge %0d of the request", core_edges);

endmodule
