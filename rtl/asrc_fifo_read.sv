module asrc_fifo_read
  import asrc_pkg::*;
(
  input  logic       core_clk,
  input  logic       read_rst_n,
  input  logic       read_clear,
  input  logic [8:0] write_gray,
  output logic [8:0] read_gray,
  input  logic       carry,
  output logic       running,
  output logic       empty_slip,
  output logic       consume,
  output logic       ram_read_enable,
  output logic [7:0] ram_read_address,
  output logic [8:0] fifo_level,
  output logic       slip_empty,
  output logic       slip_full
);

  logic [8:0] write_gray_sync;
  logic [8:0] write_pointer_binary;
  logic [8:0] write_pointer;
  logic [8:0] read_pointer;
  logic [8:0] level;
  logic       empty;
  logic       start;
  logic       level_full;
  logic       full_seen;

  // write pointer from the converter side
  // The synchronizer takes no reset: cleared at once, it could hand a mix of the old
  // pointer and zero to the registers below before their synchronous clear acts.
  asrc_sync #(.WIDTH(9)) u_write_pointer_sync (
    .clk(core_clk),
    .rst_n(1'b1),
    .data_in(write_gray),
    .data_out(write_gray_sync)
  );

  always_comb begin
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      write_pointer_binary[bit_index] = ^(write_gray_sync >> bit_index);
    end
  end

  // level and reader decisions
  assign level = write_pointer - read_pointer;
  assign empty = level == 9'd0;
  assign start = level >= 9'(FIFO_START_LEVEL);
  // The writer drops samples at its own view of full, which the pointer
  // synchronizers and the write rate put several words ahead of the level
  // seen here (245 to 249 words in simulation), so a full slip is reported
  // from 240 words on.
  assign level_full = level >= 9'(FIFO_DEPTH - 16);
  assign empty_slip = running & carry & empty;
  assign consume = running & carry & ~empty;

  always_ff @(posedge core_clk) begin
    if (read_clear) begin
      write_pointer <= '0;
      read_pointer <= '0;
      running <= 1'b0;
      full_seen <= 1'b0;
    end else begin
      write_pointer <= write_pointer_binary;
      read_pointer <= read_pointer + {8'd0, consume};
      full_seen <= level_full;
      if (running) begin
        running <= ~empty_slip;
      end else begin
        running <= start;
      end
    end
  end

  // port B reads at the read pointer on each consume only
  assign ram_read_enable = consume;
  assign ram_read_address = read_pointer[7:0];

  always_ff @(posedge core_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_gray <= '0;
    end else begin
      read_gray <= read_pointer ^ (read_pointer >> 1);
    end
  end

  // status outputs to the top
  always_ff @(posedge core_clk) begin
    if (read_clear) begin
      fifo_level <= '0;
      slip_empty <= 1'b0;
      slip_full <= 1'b0;
    end else begin
      fifo_level <= level;
      slip_empty <= empty_slip;
      slip_full <= level_full & ~full_seen;
    end
  end

endmodule
