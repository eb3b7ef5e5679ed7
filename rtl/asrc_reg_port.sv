module asrc_reg_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        test_mode,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        request,
  output logic        access_write,
  output logic [11:0] access_addr,
  output logic [20:0] access_wdata,
  input  logic        acknowledge,
  input  logic [31:0] reply_data
);

  logic       reset_n;
  logic       request_in;
  logic       request_seen;
  logic       acknowledge_sync;
  logic [4:0] settle_count;
  logic       ready;

  asrc_reset_sync u_reset (
    .clk       (cfg_clk),
    .rst_in_n  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (reset_n)
  );

  // port capture
  // Address, write flag and data load at the edge that first sees reg_req high
  // and hold until the next request, through a cfg reset too, so that an access
  // that the core side still starts after the reset performs the master's own
  // command. Neither they nor the edge detect take a reset, which would move
  // them while the core side samples them; no field is above bit 20.
  always_ff @(posedge cfg_clk or negedge reset_n) begin
    if (!reset_n) begin
      request_in <= 1'b0;
    end else begin
      request_in <= reg_req;
    end
  end

  always_ff @(posedge cfg_clk) begin
    request_seen <= reg_req;
    if (reg_req && !request_seen) begin
      access_write <= reg_write;
      access_addr <= reg_addr;
      access_wdata <= reg_wdata[20:0];
    end
  end

  asrc_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk      (cfg_clk),
    .rst_n    (reset_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  // after a reset the port waits 16 cycles and then for the acknowledge to
  // be seen low, so that one left from an earlier access can't answer
  always_ff @(posedge cfg_clk or negedge reset_n) begin
    if (!reset_n) begin
      settle_count <= '0;
      ready <= 1'b0;
    end else begin
      if (!settle_count[4]) begin
        settle_count <= settle_count + 5'd1;
      end
      if (settle_count[4] && !acknowledge_sync) begin
        ready <= 1'b1;
      end
    end
  end

  // four-phase relay
  always_ff @(posedge cfg_clk or negedge reset_n) begin
    if (!reset_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      request <= ready && request_in && (request || !acknowledge_sync);
      reg_ack <= ready && acknowledge_sync && (request || reg_ack);
      if (ready && acknowledge_sync && request && !reg_ack) begin
        reg_rdata <= reply_data;
      end
    end
  end

endmodule
