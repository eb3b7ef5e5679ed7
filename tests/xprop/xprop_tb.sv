`timescale 1ns/1ps

module xprop_tb;

  import asrc_pkg::*;

  localparam int STREAMS = 4;
  localparam real CORE_PERIOD_NS = 7.272;
  localparam real CFG_PERIOD_NS = 20.0;
  localparam real ADC_PERIOD_NS = 8.0;
  localparam int COEFS = PHASES * TAPS;
  localparam int RESETS = 2 + STREAMS;
  localparam int ACCESS_LIMIT = 4000;
  localparam real RESTART_LIMIT_NS = 20000.0;

  // clocks and resets
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic [STREAMS-1:0] adc_clk = '0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic [STREAMS-1:0] adc_rst_n = '0;
  real adc_period_ns [STREAMS];

  // converters
  logic [11:0] adc_i [STREAMS];
  logic [11:0] adc_q [STREAMS];
  logic [STREAMS-1:0] adc_valid = '0;

  // equalizer and register port
  logic [23:0] eq_data [STREAMS];
  logic eq_valid;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  asrc_top dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .adc_clk0   (adc_clk[0]),
    .adc_clk1   (adc_clk[1]),
    .adc_clk2   (adc_clk[2]),
    .adc_clk3   (adc_clk[3]),
    .adc_rst0_n (adc_rst_n[0]),
    .adc_rst1_n (adc_rst_n[1]),
    .adc_rst2_n (adc_rst_n[2]),
    .adc_rst3_n (adc_rst_n[3]),
    .adc0_i     (adc_i[0]),
    .adc0_q     (adc_q[0]),
    .adc0_valid (adc_valid[0]),
    .adc1_i     (adc_i[1]),
    .adc1_q     (adc_q[1]),
    .adc1_valid (adc_valid[1]),
    .adc2_i     (adc_i[2]),
    .adc2_q     (adc_q[2]),
    .adc2_valid (adc_valid[2]),
    .adc3_i     (adc_i[3]),
    .adc3_q     (adc_q[3]),
    .adc3_valid (adc_valid[3]),
    .eq_data0   (eq_data[0]),
    .eq_data1   (eq_data[1]),
    .eq_data2   (eq_data[2]),
    .eq_data3   (eq_data[3]),
    .eq_valid   (eq_valid),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  int checks = 0;
  int failures = 0;
  int unknown_samples [string];
  string unknown_phases [string];
  string last_phase [string];
  bit armed = 0;
  string phase_name = "power-up";

  // each signal is reported where it is first unknown, then counted by phase
  task automatic unknown(input string signal, input logic [63:0] value);
    if (!unknown_samples.exists(signal)) begin
      $error("%0.3f ns, %s: %s is %0h", $realtime, phase_name, signal, value);
      unknown_samples[signal] = 0;
      unknown_phases[signal] = phase_name;
    end else if (last_phase[signal] != phase_name) begin
      unknown_phases[signal] = {unknown_phases[signal], ", ", phase_name};
    end
    last_phase[signal] = phase_name;
    unknown_samples[signal]++;
  endtask

  // clocks, every converter within 200 ppm, some starting only after their reset is released
  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
  always #(CFG_PERIOD_NS / 2.0) cfg_clk = ~cfg_clk;

  for (genvar stream = 0; stream < STREAMS; stream++) begin : g_converter
    initial begin
      adc_period_ns[stream] = ADC_PERIOD_NS * (1.0 + ($urandom_range(400) - 200.0) * 1.0e-6);
      #($urandom_range(0, 600) + $urandom_range(999) / 1000.0);
      forever #(adc_period_ns[stream] / 2.0) adc_clk[stream] = ~adc_clk[stream];
    end

    // random samples, with an occasional gap
    initial begin
      adc_i[stream] = '0;
      adc_q[stream] = '0;
      forever begin
        @(negedge adc_clk[stream]);
        adc_i[stream] = 12'($urandom);
        adc_q[stream] = 12'($urandom);
        adc_valid[stream] = $urandom_range(63) != 0;
      end
    end
  end

  // coefficient memories
  // the table is placed straight into the memory models, because the
  // memories are never reset and would otherwise make every sample unknown
  logic [11:0] coef_table [COEFS];
  logic [4*COEF_BITS-1:0] low_words [PHASES];
  logic [4*COEF_BITS-1:0] high_words [PHASES];

  task automatic load_coefficients();
    $readmemh("tests/cases/coefficients.hex", coef_table);
    for (int phase = 0; phase < PHASES; phase++) begin
      for (int lane = 0; lane < 4; lane++) begin
        low_words[phase][lane*COEF_BITS +: COEF_BITS] = coef_table[phase*TAPS + lane];
        high_words[phase][lane*COEF_BITS +: COEF_BITS] = coef_table[phase*TAPS + 4 + lane];
      end
      dut.u_stream0.u_coef_lo.u_ram.i_SRAM_1P_behavioral_bm_bist.memory[phase] = low_words[phase];
      dut.u_stream0.u_coef_hi.u_ram.i_SRAM_1P_behavioral_bm_bist.memory[phase] = high_words[phase];
      dut.u_stream1.u_coef_lo.u_ram.i_SRAM_1P_behavioral_bm_bist.memory[phase] = low_words[phase];
      dut.u_stream1.u_coef_hi.u_ram.i_SRAM_1P_behavioral_bm_bist.memory[phase] = high_words[phase];
      dut.u_stream2.u_coef_lo.u_ram.i_SRAM_1P_behavioral_bm_bist.memory[phase] = low_words[phase];
      dut.u_stream2.u_coef_hi.u_ram.i_SRAM_1P_behavioral_bm_bist.memory[phase] = high_words[phase];
      dut.u_stream3.u_coef_lo.u_ram.i_SRAM_1P_behavioral_bm_bist.memory[phase] = low_words[phase];
      dut.u_stream3.u_coef_hi.u_ram.i_SRAM_1P_behavioral_bm_bist.memory[phase] = high_words[phase];
    end
  endtask

  // a restarted stream's FIFO is filled with unknowns, so that any word
  // read before it is written again in this run shows up as X
  task automatic clear_fifo(input int stream);
    for (int address = 0; address < 256; address++) begin
      case (stream)
        0: dut.u_stream0.u_fifo.u_ram.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = 'x;
        1: dut.u_stream1.u_fifo.u_ram.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = 'x;
        2: dut.u_stream2.u_fifo.u_ram.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = 'x;
        default: dut.u_stream3.u_fifo.u_ram.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = 'x;
      endcase
    end
  endtask

  always @(negedge core_rst_n) begin
    for (int stream = 0; stream < STREAMS; stream++)
      clear_fifo(stream);
  end

  for (genvar stream = 0; stream < STREAMS; stream++) begin : g_clear
    always @(negedge adc_rst_n[stream])
      clear_fifo(stream);
  end

  // register master, itself reset by cfg_rst_n
  typedef enum {IDLE, WAIT_ACK, WAIT_DROP} master_t;
  master_t master = IDLE;
  int gap = 0;
  int waited = 0;
  int accesses = 0;
  bit access_now = 0;

  task automatic choose_access();
    int kind;
    int index;
    kind = $urandom_range(9);
    index = $urandom_range(COEFS - 1);
    reg_write <= 1'b0;
    reg_wdata <= '0;
    case (kind)
      0: reg_addr <= 12'h000;
      1: reg_addr <= 12'h002;
      2: reg_addr <= 12'h003;
      3: reg_addr <= 12'h00C + 12'($urandom_range(7));
      4: reg_addr <= 12'h004 + 12'($urandom_range(7));
      5: reg_addr <= 12'h014 + 12'($urandom_range(2000));
      6: reg_addr <= 12'h800 + 12'(index);
      7: begin
        reg_write <= 1'b1;
        reg_addr <= 12'h800 + 12'(index);
        reg_wdata <= {{20{coef_table[index][11]}}, coef_table[index]};
      end
      8: begin
        reg_write <= 1'b1;
        reg_addr <= 12'h00B;
        reg_wdata <= 32'($urandom_range(3));
      end
      default: begin
        reg_write <= 1'b1;
        reg_addr <= 12'h003;
        reg_wdata <= 32'hFF;
      end
    endcase
  endtask

  always @(negedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      master <= IDLE;
      reg_req <= 1'b0;
      gap <= 0;
      waited <= 0;
    end else begin
      case (master)
        IDLE: begin
          if (gap == 0 || access_now) begin
            choose_access();
            reg_req <= 1'b1;
            waited <= 0;
            access_now <= 0;
            master <= WAIT_ACK;
          end else begin
            gap <= gap - 1;
          end
        end
        WAIT_ACK: begin
          waited <= waited + 1;
          if (reg_ack === 1'b1) begin
            reg_req <= 1'b0;
            waited <= 0;
            master <= WAIT_DROP;
          end else if (waited == ACCESS_LIMIT) begin
            $error("%0.3f ns, %s: no reg_ack for the access to %h", $realtime, phase_name, reg_addr);
            failures++;
          end
        end
        default: begin
          waited <= waited + 1;
          if (reg_ack === 1'b0) begin
            accesses++;
            gap <= $urandom_range(3);
            master <= IDLE;
          end else if (waited == ACCESS_LIMIT) begin
            $error("%0.3f ns, %s: reg_ack stays high after the access to %h", $realtime, phase_name, reg_addr);
            failures++;
          end
        end
      endcase
    end
  end

  // top ports
  always @(negedge core_clk) begin
    if (armed) begin
      checks++;
      if ($isunknown(eq_valid))
        unknown("eq_valid", 64'(eq_valid));
      if (eq_valid === 1'b1)
        for (int stream = 0; stream < STREAMS; stream++)
          if ($isunknown(eq_data[stream]))
            unknown($sformatf("eq_data%0d", stream), 64'(eq_data[stream]));
    end
  end

  always @(negedge cfg_clk) begin
    if (armed) begin
      checks++;
      if ($isunknown(reg_ack))
        unknown("reg_ack", 64'(reg_ack));
      if (reg_ack === 1'b1 && $isunknown(reg_rdata))
        unknown("reg_rdata", 64'(reg_rdata));
    end
  end

  // partition outputs and the loops
  always @(negedge core_clk) begin
    if (armed) begin
      for (int stream = 0; stream < STREAMS; stream++) begin
        if ($isunknown(dut.running_out[stream]))
          unknown($sformatf("u_stream%0d running", stream), 64'(dut.running_out[stream]));
        if ($isunknown(dut.out_valid_out[stream]))
          unknown($sformatf("u_stream%0d out_valid", stream), 64'(dut.out_valid_out[stream]));
        if ($isunknown(dut.coef_ack_out[stream]))
          unknown($sformatf("u_stream%0d coef_ack", stream), 64'(dut.coef_ack_out[stream]));
        if ($isunknown(dut.slip_empty_out[stream]))
          unknown($sformatf("u_stream%0d slip_empty", stream), 64'(dut.slip_empty_out[stream]));
        if ($isunknown(dut.slip_full_out[stream]))
          unknown($sformatf("u_stream%0d slip_full", stream), 64'(dut.slip_full_out[stream]));
        if ($isunknown(dut.fifo_level_out[stream]))
          unknown($sformatf("u_stream%0d fifo_level", stream), 64'(dut.fifo_level_out[stream]));
        if (dut.out_valid_out[stream] === 1'b1
            && $isunknown({dut.out_symbol_out[stream], dut.out_i_out[stream], dut.out_q_out[stream]}))
          unknown($sformatf("u_stream%0d out_symbol, out_i, out_q", stream),
                  64'({dut.out_symbol_out[stream], dut.out_i_out[stream], dut.out_q_out[stream]}));
        if (dut.coef_ack_out[stream] === 1'b1 && $isunknown(dut.coef_rdata_out[stream]))
          unknown($sformatf("u_stream%0d coef_rdata", stream), 64'(dut.coef_rdata_out[stream]));
        if ($isunknown(dut.timing_error_valid[stream]))
          unknown($sformatf("timing_error_valid[%0d]", stream), 64'(dut.timing_error_valid[stream]));
        if (dut.timing_error_valid[stream] === 1'b1 && $isunknown(dut.timing_error[stream]))
          unknown($sformatf("timing_error[%0d]", stream), 64'(dut.timing_error[stream]));
        if ($isunknown(dut.differential_integral[stream]))
          unknown($sformatf("differential_integral[%0d]", stream), 64'(dut.differential_integral[stream]));
        if ($isunknown(dut.rate_step[stream]))
          unknown($sformatf("rate_step[%0d]", stream), 64'(dut.rate_step[stream]));
      end
      if ($isunknown(dut.common_integral))
        unknown("common_integral", 64'(dut.common_integral));
      if ($isunknown({dut.strobe, dut.strobe_symbol, dut.strobe_offset}))
        unknown("strobe, strobe_symbol, strobe_offset", 64'({dut.strobe, dut.strobe_symbol, dut.strobe_offset}));
      if ($isunknown(dut.locked))
        unknown("locked", 64'(dut.locked));
    end
  end

  // loop invariants: while all four streams are in use and integrate, the
  // differential parts sum to zero and their integrators' sum holds; every
  // rate step stays inside its clamp
  logic signed [20:0] differential_sum;
  logic signed [49:0] integrator_sum;
  logic signed [49:0] integrator_sum_before;
  bit all_before = 1'b0;
  bit estimate_full = 1'b0;
  int full_cycles = 0;

  always @(negedge core_clk) begin
    if (armed && core_rst_n === 1'b1) begin
      differential_sum = 21'(dut.differential_error[0]) + 21'(dut.differential_error[1])
                       + 21'(dut.differential_error[2]) + 21'(dut.differential_error[3]);
      integrator_sum = 50'(dut.g_rate[0].u_filter.accumulator) + 50'(dut.g_rate[1].u_filter.accumulator)
                     + 50'(dut.g_rate[2].u_filter.accumulator) + 50'(dut.g_rate[3].u_filter.accumulator);
      // The differential registers hold an estimate made with all four streams in use once one
      // is taken after the set was full; the integrators add it two cycles later.
      if (dut.core_reset_n !== 1'b1 || dut.in_use !== 4'hF || dut.integrate !== 4'hF || dut.tracking !== 4'hF) begin
        estimate_full = 1'b0;
        full_cycles = 0;
        all_before = 1'b0;
      end else begin
        if (dut.estimate_valid === 1'b1 && all_before)
          estimate_full = 1'b1;
        full_cycles = estimate_full ? full_cycles + 1 : 0;
        all_before = 1'b1;
      end
      if (estimate_full && !$isunknown(differential_sum) && differential_sum !== 21'sd0) begin
        $error("%0.3f ns, %s: the differential errors sum to %0d", $realtime, phase_name, differential_sum);
        failures++;
      end
      if (full_cycles >= 3 && !$isunknown({integrator_sum, integrator_sum_before})
          && integrator_sum !== integrator_sum_before) begin
        $error("%0.3f ns, %s: the differential integrators' sum moved from %0d to %0d", $realtime, phase_name,
               integrator_sum_before, integrator_sum);
        failures++;
      end
      integrator_sum_before = integrator_sum;
      for (int stream = 0; stream < STREAMS; stream++) begin
        if (!$isunknown(dut.rate_step[stream])
            && (dut.rate_step[stream] < asrc_pkg::RATE_MIN || dut.rate_step[stream] > asrc_pkg::RATE_MAX)) begin
          $error("%0.3f ns, %s: rate_step[%0d] is %0d, outside its clamp", $realtime, phase_name, stream,
                 dut.rate_step[stream]);
          failures++;
        end
      end
      checks++;
    end
  end

  bind asrc_stream xprop_stream_probe u_xprop_probe (
    .core_clk     (core_clk),
    .read_clear   (read_clear),
    .shift_enable (u_delay_line.shift_enable),
    .fifo_word    (u_delay_line.fifo_word_hold),
    .sum_valid    (sum_valid),
    .sum_live     (sum_live),
    .sum_i        (sum_i),
    .sum_q        (sum_q)
  );

  // sequence
  task automatic wait_running(input string label);
    real start_ns;
    start_ns = $realtime;
    while (dut.running !== 4'hF) begin
      @(negedge core_clk);
      if ($realtime - start_ns > RESTART_LIMIT_NS) begin
        $error("%0.3f ns, %s: streams running %b, all four expected", $realtime, label, dut.running);
        failures++;
        return;
      end
    end
  endtask

  task automatic drive_reset(input int which, input logic level);
    case (which)
      0: core_rst_n = level;
      1: cfg_rst_n = level;
      default: adc_rst_n[which - 2] = level;
    endcase
  endtask

  function automatic string reset_name(input int which);
    case (which)
      0: return "core_rst_n";
      1: return "cfg_rst_n";
      default: return $sformatf("adc_rst%0d_n", which - 2);
    endcase
  endfunction

  task automatic reset_alone(input int which, input real hold_ns, input string form);
    phase_name = $sformatf("%s %s", reset_name(which), form);
    drive_reset(which, 1'b0);
    #(hold_ns);
    drive_reset(which, 1'b1);
    access_now = 1;
    wait_running(phase_name);
    #($urandom_range(1500, 3000));
    $display("%0.3f ns: %s, %0.3f ns", $realtime, phase_name, hold_ns);
  endtask

  initial begin
    int order [RESETS];

    load_coefficients();

    // power-up, every reset released in a random order
    for (int which = 0; which < RESETS; which++)
      order[which] = which;
    order.shuffle();
    #(10 * CFG_PERIOD_NS);
    armed = 1;
    for (int which = 0; which < RESETS; which++) begin
      #($urandom_range(0, 60) + $urandom_range(999) / 1000.0);
      drive_reset(order[which], 1'b1);
    end
    wait_running(phase_name);
    #(2000);
    $display("%0.3f ns: power-up, released %s %s %s %s %s %s", $realtime, reset_name(order[0]), reset_name(order[1]),
             reset_name(order[2]), reset_name(order[3]), reset_name(order[4]), reset_name(order[5]));

    // each reset alone in mid-traffic, held for some cycles and then as a pulse shorter than one
    for (int round = 0; round < 2; round++) begin
      order.shuffle();
      for (int which = 0; which < RESETS; which++) begin
        #($urandom_range(200, 1200) + $urandom_range(999) / 1000.0);
        if (round == 0)
          reset_alone(order[which], $urandom_range(40, 400) + $urandom_range(999) / 1000.0, "held");
        else
          reset_alone(order[which], $urandom_range(500, 6000) / 1000.0, "pulse");
      end
    end

    foreach (unknown_samples[signal])
      $display("%s unknown in %0d samples, during %s", signal, unknown_samples[signal], unknown_phases[signal]);
    if (unknown_samples.num() == 0 && failures == 0)
      $display("xprop: %0d checks, %0d register accesses, no unknown", checks, accesses);
    else
      $display("xprop: %0d signals unknown, %0d other failures, in %0d checks", unknown_samples.num(), failures, checks);
    $finish;
  end

endmodule
