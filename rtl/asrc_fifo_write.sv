module asrc_fifo_write
  import asrc_pkg::*;
(
  input  logic                   adc_clk,
  input  logic                   write_rst_n,
  input  logic                   write_clear,
  input  logic [SAMPLE_BITS-1:0] adc_i,
  input  logic [SAMPLE_BITS-1:0] adc_q,
  input  logic                   adc_valid,
  input  logic [8:0]             read_gray,
  output logic [8:0]             write_gray,
  output logic                   ram_write_enable,
  output logic [7:0]             ram_write_address,
  output logic [2*SAMPLE_BITS-1:0] ram_write_data
);

  logic [SAMPLE_BITS-1:0] capture_i;
  logic [SAMPLE_BITS-1:0] capture_q;
  logic                   capture_valid;
  logic [8:0]             write_pointer;
  logic [8:0]             read_gray_sync;
  logic [8:0]             read_pointer;
  logic [8:0]             occupancy;
  logic                   full;

  // input capture
  always_ff @(posedge adc_clk) begin
    capture_i <= adc_i;
    capture_q <= adc_q;
    if (write_clear) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= adc_valid;
    end
  end

  // read pointer from the core side, without a reset as on the read side
  asrc_sync #(.WIDTH(9)) u_read_pointer_sync (
    .clk(adc_clk),
    .rst_n(1'b1),
    .data_in(read_gray),
    .data_out(read_gray_sync)
  );

  always_comb begin
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      read_pointer[bit_index] = ^(read_gray_sync >> bit_index);
    end
  end

  // the pending write counts as written
  assign occupancy = write_pointer + {8'd0, ram_write_enable} - read_pointer;
  assign full = occupancy[8];

  // the write pointer steps on the edge that writes the word
  always_ff @(posedge adc_clk) begin
    ram_write_data <= {capture_q, capture_i};
    if (write_clear) begin
      ram_write_enable <= 1'b0;
      write_pointer <= '0;
    end else begin
      ram_write_enable <= capture_valid & ~full;
      write_pointer <= write_pointer + {8'd0, ram_write_enable};
    end
  end

  assign ram_write_address = write_pointer[7:0];

  // published one edge after the write, so the reader never sees an unwritten word
  always_ff @(posedge adc_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_gray <= '0;
    end else begin
      write_gray <= write_pointer ^ (write_pointer >> 1);
    end
  end

endmodule
