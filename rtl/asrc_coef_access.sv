module asrc_coef_access
  import asrc_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 coef_clear,
  input  logic                 coef_req,
  input  logic                 coef_write,
  input  logic [7:0]           coef_phase,
  input  logic [2:0]           coef_tap,
  input  logic [COEF_BITS-1:0] coef_wdata,
  output logic                 coef_ack,
  output logic [COEF_BITS-1:0] coef_rdata,
  input  logic                 read_request,
  input  logic [7:0]           read_index,
  output logic                 low_enable,
  output logic                 low_write,
  output logic [7:0]           low_address,
  output logic                 high_enable,
  output logic                 high_write,
  output logic [7:0]           high_address,
  output logic [4*COEF_BITS-1:0] write_data,
  output logic [4*COEF_BITS-1:0] write_mask,
  input  logic [4*COEF_BITS-1:0] low_read_data,
  input  logic [4*COEF_BITS-1:0] high_read_data
);

  logic                 command_valid;
  logic                 command_write;
  logic [7:0]           command_phase;
  logic [2:0]           command_tap;
  logic [COEF_BITS-1:0] command_data;
  logic [3:0]           lane_mask;
  logic                 pending;
  logic                 request;
  logic                 issue;
  logic [2:0]           issued;
  logic [4*COEF_BITS-1:0] read_word;
  logic [COEF_BITS-1:0] read_lane;

  // command registers hold until the next command
  always_ff @(posedge core_clk) begin
    if (coef_req) begin
      command_write <= coef_write;
      command_phase <= coef_phase;
      command_tap <= coef_tap;
      command_data <= coef_wdata;
      lane_mask <= 4'b0001 << coef_tap[1:0];
    end
  end

  // command waits for a cycle without an interpolator read
  assign request = command_valid | pending;
  assign issue = request & ~read_request;

  always_ff @(posedge core_clk) begin
    if (coef_clear) begin
      command_valid <= 1'b0;
      pending <= 1'b0;
      issued <= '0;
    end else begin
      command_valid <= coef_req;
      pending <= request & read_request;
      issued <= {issued[1:0], issue};
    end
  end

  // memory controls
  always_ff @(posedge core_clk) begin
    if (read_request) begin
      low_address <= read_index;
      high_address <= read_index;
    end else begin
      low_address <= command_phase;
      high_address <= command_phase;
    end
    if (coef_clear) begin
      low_enable <= 1'b0;
      low_write <= 1'b0;
      high_enable <= 1'b0;
      high_write <= 1'b0;
    end else begin
      low_enable <= read_request | (issue & ~command_tap[2]);
      low_write <= issue & command_write & ~command_tap[2];
      high_enable <= read_request | (issue & command_tap[2]);
      high_write <= issue & command_write & command_tap[2];
    end
  end

  // one lane written through the bit mask
  assign write_data = {4{command_data}};

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      write_mask[lane*COEF_BITS +: COEF_BITS] = {COEF_BITS{lane_mask[lane]}};
    end
  end

  // read back
  assign read_word = command_tap[2] ? high_read_data : low_read_data;
  assign read_lane = read_word[command_tap[1:0]*COEF_BITS +: COEF_BITS];

  always_ff @(posedge core_clk) begin
    if (coef_clear) begin
      coef_ack <= 1'b0;
      coef_rdata <= '0;
    end else begin
      coef_ack <= issued[2];
      if (issued[2]) begin
        coef_rdata <= read_lane;
      end
    end
  end

endmodule
