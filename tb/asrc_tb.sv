`timescale 1ns/1ps

module asrc_tb;

  import asrc_pkg::*;

  localparam int STREAMS = 4;
  localparam int COEFS = PHASES * 8;
  localparam int MAX_OUTPUTS = 131072;
  localparam int MAX_SYMBOLS = 65536;

  // signal
  localparam int PULSE_SPAN = 6;
  localparam real PI = 3.14159265358979;
  localparam real ROLL_OFF = 0.35;
  localparam real AMPLITUDE = 700.0;

  // checks
  localparam real TOLERANCE = 1.0 / 32.0;
  localparam real ESTIMATE_MARGIN = 0.01;
  localparam int SETTLED_CYCLES = 20000;
  localparam int WINDOW_SYMBOLS = 128;
  localparam int WINDOW_OUTPUTS = 2 * WINDOW_SYMBOLS;
  localparam int LOCK_CYCLES = 20000;
  localparam int SETTLE_CYCLES = 200;
  localparam int ACCESS_TIMEOUT_CYCLES = 4000;
  localparam int RESET_POINTS = 40;
  localparam int LEVEL_LOW = 120;
  localparam int LEVEL_HIGH = 136;
  localparam int FULL_LEVEL = 244;

  // registers
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h001;
  localparam logic [11:0] ADDR_STATUS = 12'h002;
  localparam logic [11:0] ADDR_SLIP = 12'h003;
  localparam logic [11:0] ADDR_KP_COMMON = 12'h004;
  localparam logic [11:0] ADDR_KI_COMMON = 12'h005;
  localparam logic [11:0] ADDR_KP_DIFF = 12'h006;
  localparam logic [11:0] ADDR_KI_DIFF = 12'h007;
  localparam logic [11:0] ADDR_K_FILL = 12'h008;
  localparam logic [11:0] ADDR_LOCK_THRESHOLD = 12'h009;
  localparam logic [11:0] ADDR_ALIGN = 12'h00A;
  localparam logic [11:0] ADDR_COEF_SELECT = 12'h00B;
  localparam logic [11:0] ADDR_LEVEL = 12'h00C;
  localparam logic [11:0] ADDR_DELAY = 12'h010;
  localparam logic [11:0] ADDR_COEF = 12'h800;
  localparam logic [31:0] ID_VALUE = 32'h41535243;
  localparam logic [31:0] MANUAL_RECOVERY = 32'h20;

  // clocks and resets
  localparam real STANDARD_CORE_NS = 7.272;
  real core_period_ns = STANDARD_CORE_NS;
  real time_scale = 1.0;
  real sample_ns = 8.0;
  real nominal_symbol_ns = 1000.0 / 56.0;
  real cfg_default_ns = 20.0;
  real cfg_scale = 1.0;
  real cfg_period_ns = cfg_ns(cfg_default_ns);
  bit clocks_set = 1'b0;
  real adc_period_ns [STREAMS];
  real adc_first_edge_ns [STREAMS];
  bit adc_started [STREAMS];

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic adc_clk [STREAMS];
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic adc_rst_n [STREAMS];

  // converter side
  logic [11:0] adc_i [STREAMS];
  logic [11:0] adc_q [STREAMS];
  logic adc_valid [STREAMS];
  int valid_gap [STREAMS];

  // equalizer side
  logic [23:0] eq_data [STREAMS];
  logic eq_valid;

  // register port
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

  // run state
  string test_name;
  int errors = 0;
  real watchdog_ns = 1.0e6;
  logic [11:0] coef_table [COEFS];
  byte symbol_i [MAX_SYMBOLS];
  byte symbol_q [MAX_SYMBOLS];
  real pulse_slope [2 * PULSE_SPAN + 1];
  real pulse_half [2 * PULSE_SPAN];
  real pulse_half_slope [2 * PULSE_SPAN];
  real mean_slope_power;
  real symbol_ns;
  real signal_origin_ns;
  real path_delay_ns [STREAMS];
  real core_release_ns;

  task automatic fail(input string message);
    errors++;
    if (errors <= 60)
      $display("ERROR %0.3f ns: %s", $realtime, message);
  endtask

  task automatic end_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // bench times in ns at the standard clocks, and cfg_clk periods
  function automatic real bench_ns(input real standard_ns);
    return standard_ns * time_scale;
  endfunction

  function automatic real cfg_ns(input real period_ns);
    return period_ns * cfg_scale;
  endfunction

  // Every edge and wait lands on the standard clocks' 1 ps grid, scaled, and edges are summed
  // at the standard clocks. A run with every clock scaled then keeps the standard run's order
  // of events at a finer time precision, where a plain scaled time would round to a different
  // picosecond and could swap two edges at a synchronizer.
  function automatic real grid_time(input real standard_ns);
    return $floor(standard_ns * 1000.0 + 0.5) / 1000.0 * time_scale;
  endfunction

  // a time at the standard clocks, as the standard run's own clock would show it
  function automatic real standard_time(input real time_ns);
    return $floor(time_ns / time_scale * 1000.0 + 0.5) / 1000.0;
  endfunction

  task automatic delay_until(input real time_ns);
    #(grid_time(time_ns / time_scale) - $realtime);
  endtask

  task automatic pause(input real standard_ns);
    delay_until($realtime + bench_ns(standard_ns));
  endtask

  initial begin : watchdog
    #1;
    #(bench_ns(watchdog_ns));
    fail($sformatf("watchdog after %0.0f ns", bench_ns(watchdog_ns)));
    end_run();
  end

  // clocks
  real core_hold_ns = 0.0;

  // a hold set by a run stretches the next low phase, and the edges that follow keep their period
  initial begin : core_clock
    real edge_ns;
    wait (clocks_set);
    edge_ns = 0.0;
    forever begin
      edge_ns += core_period_ns / time_scale / 2.0;
      if (core_clk == 1'b0 && core_hold_ns > 0.0) begin
        edge_ns += core_hold_ns / time_scale;
        core_hold_ns = 0.0;
      end
      #(grid_time(edge_ns) - $realtime);
      core_clk = ~core_clk;
    end
  end

  // the clock starts before a run sets its own period, so the first half period is the default's
  initial begin : cfg_clock
    real edge_ns;
    wait (clocks_set);
    edge_ns = 1.3 + cfg_ns(cfg_default_ns) / time_scale / 2.0;
    forever begin
      #(grid_time(edge_ns) - $realtime);
      cfg_clk = ~cfg_clk;
      edge_ns += cfg_period_ns / time_scale / 2.0;
    end
  end

  // the raised-cosine pulse, windowed so that it and its slope end at zero
  function automatic real pulse(input real u);
    real sinc;
    real shape;
    real denominator;
    real window;
    if (u >= PULSE_SPAN || u <= -PULSE_SPAN)
      return 0.0;
    if (u < 1.0e-12 && u > -1.0e-12)
      return 1.0;
    sinc = $sin(PI * u) / (PI * u);
    denominator = 1.0 - (2.0 * ROLL_OFF * u) * (2.0 * ROLL_OFF * u);
    if (denominator < 1.0e-9 && denominator > -1.0e-9)
      shape = PI / 4.0;
    else
      shape = $cos(PI * ROLL_OFF * u) / denominator;
    window = $cos(PI * u / (2.0 * PULSE_SPAN));
    return sinc * shape * window * window;
  endfunction

  // at a nonzero integer n the sinc is zero, so only its own slope counts
  function automatic real pulse_slope_at(input int n);
    real shape;
    real window;
    if (n == 0 || n >= PULSE_SPAN || n <= -PULSE_SPAN)
      return 0.0;
    shape = $cos(PI * ROLL_OFF * n) / (1.0 - (2.0 * ROLL_OFF * n) * (2.0 * ROLL_OFF * n));
    window = $cos(PI * n / (2.0 * PULSE_SPAN));
    return ((n % 2 == 0) ? 1.0 : -1.0) / n * shape * window * window;
  endfunction

  // symbol tables, built by one process
  bit symbols_pending = 1'b0;
  int unsigned symbol_seed;

  task automatic make_symbols(input int unsigned seed);
    symbol_seed = seed;
    symbols_pending = 1'b1;
    wait (!symbols_pending);
  endtask

  always begin : symbol_tables
    wait (symbols_pending);
    build_symbols(symbol_seed);
    symbols_pending = 1'b0;
  end

  task automatic build_symbols(input int unsigned seed);
    int unsigned state;
    state = seed;
    for (int k = 0; k < MAX_SYMBOLS; k++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      symbol_i[k] = state[7] ? 8'sd1 : -8'sd1;
      symbol_q[k] = state[19] ? 8'sd1 : -8'sd1;
    end
    for (int n = -PULSE_SPAN; n <= PULSE_SPAN; n++)
      pulse_slope[n + PULSE_SPAN] = pulse_slope_at(n);
    for (int n = -PULSE_SPAN; n < PULSE_SPAN; n++) begin
      pulse_half[n + PULSE_SPAN] = pulse(n + 0.5);
      pulse_half_slope[n + PULSE_SPAN] = (pulse(n + 0.5 + 1.0e-4) - pulse(n + 0.5 - 1.0e-4)) / 2.0e-4;
    end
    mean_slope_power = 0.0;
    for (int k = 1000; k < 5000; k++) begin
      real slope_i;
      real slope_q;
      slope_at(k, slope_i, slope_q);
      mean_slope_power += slope_i * slope_i + slope_q * slope_q;
    end
    mean_slope_power = mean_slope_power / 4000.0;
  endtask

  function automatic void signal_at(input int s, input real time_ns, output real value_i, output real value_q);
    real u;
    real weight;
    int centre;
    value_i = 0.0;
    value_q = 0.0;
    u = (time_ns - signal_origin_ns - path_delay_ns[s]) / symbol_ns;
    centre = $rtoi($floor(u));
    for (int k = centre - PULSE_SPAN + 1; k <= centre + PULSE_SPAN; k++) begin
      if (k >= 0 && k < MAX_SYMBOLS) begin
        weight = pulse(u - k);
        value_i += weight * symbol_i[k];
        value_q += weight * symbol_q[k];
      end
    end
    value_i = value_i * AMPLITUDE;
    value_q = value_q * AMPLITUDE;
  endfunction

  // signal slope at the instant of symbol k, in LSB per input sample
  function automatic void slope_at(input int k, output real slope_i, output real slope_q);
    slope_i = 0.0;
    slope_q = 0.0;
    for (int n = -PULSE_SPAN + 1; n < PULSE_SPAN; n++) begin
      if (n != 0 && k - n >= 0 && k - n < MAX_SYMBOLS) begin
        slope_i += symbol_i[k - n] * pulse_slope[n + PULSE_SPAN];
        slope_q += symbol_q[k - n] * pulse_slope[n + PULSE_SPAN];
      end
    end
    slope_i = slope_i * AMPLITUDE * sample_ns / symbol_ns;
    slope_q = slope_q * AMPLITUDE * sample_ns / symbol_ns;
  endfunction

  // ideal value and slope at symbol k, or half a symbol after it
  function automatic void ideal_at(input int k, input bit half, output real value_i, output real value_q,
                                   output real slope_i, output real slope_q);
    if (!half) begin
      value_i = AMPLITUDE * symbol_i[k];
      value_q = AMPLITUDE * symbol_q[k];
      slope_at(k, slope_i, slope_q);
      return;
    end
    value_i = 0.0;
    value_q = 0.0;
    slope_i = 0.0;
    slope_q = 0.0;
    for (int n = -PULSE_SPAN; n < PULSE_SPAN; n++) begin
      if (k - n >= 0 && k - n < MAX_SYMBOLS) begin
        value_i += symbol_i[k - n] * pulse_half[n + PULSE_SPAN];
        value_q += symbol_q[k - n] * pulse_half[n + PULSE_SPAN];
        slope_i += symbol_i[k - n] * pulse_half_slope[n + PULSE_SPAN];
        slope_q += symbol_q[k - n] * pulse_half_slope[n + PULSE_SPAN];
      end
    end
    value_i = value_i * AMPLITUDE;
    value_q = value_q * AMPLITUDE;
    slope_i = slope_i * AMPLITUDE * sample_ns / symbol_ns;
    slope_q = slope_q * AMPLITUDE * sample_ns / symbol_ns;
  endfunction

  function automatic real magnitude(input real value);
    return value < 0.0 ? -value : value;
  endfunction

  function automatic logic [11:0] quantize(input real value);
    int rounded;
    rounded = $rtoi($floor(value + 0.5));
    if (rounded > 2047)
      rounded = 2047;
    if (rounded < -2048)
      rounded = -2048;
    return rounded[11:0];
  endfunction

  // random samples and the record of every delivered sample
  localparam int MAX_DELIVERIES = 32768;
  bit random_source = 1'b0;
  bit record_deliveries = 1'b0;
  int unsigned source_state [STREAMS];

  // per-stream source: the symbol signal, random samples, zero, or a ramp on I and Q
  typedef enum int {SOURCE_SYMBOLS, SOURCE_RANDOM, SOURCE_ZERO, SOURCE_RAMP} source_t;
  source_t source_mode [STREAMS] = '{SOURCE_SYMBOLS, SOURCE_SYMBOLS, SOURCE_SYMBOLS, SOURCE_SYMBOLS};
  real adc_hold_ns [STREAMS] = '{0.0, 0.0, 0.0, 0.0};
  int ramp_value [STREAMS] = '{0, 0, 0, 0};
  int ramp_step [STREAMS] = '{0, 0, 0, 0};
  int delivered [STREAMS] = '{0, 0, 0, 0};
  shortint delivered_i [STREAMS][MAX_DELIVERIES];
  shortint delivered_q [STREAMS][MAX_DELIVERIES];

  task automatic random_sample(input int s);
    int unsigned state;
    state = source_state[s];
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    source_state[s] = state;
    adc_i[s] = state[11:0];
    adc_q[s] = state[27:16];
  endtask

  // converters: data changes at the falling edge and is captured at the next rising edge,
  // whose time is the sampling instant
  task automatic drive_sample(input int s, input real capture_ns);
    real value_i;
    real value_q;
    if (random_source || source_mode[s] == SOURCE_RANDOM) begin
      random_sample(s);
    end else if (source_mode[s] == SOURCE_ZERO) begin
      adc_i[s] = '0;
      adc_q[s] = '0;
    end else if (source_mode[s] == SOURCE_RAMP) begin
      adc_i[s] = quantize(real'(ramp_value[s]));
      adc_q[s] = quantize(real'(ramp_value[s]));
      ramp_value[s] += ramp_step[s];
    end else begin
      signal_at(s, capture_ns, value_i, value_q);
      adc_i[s] = quantize(value_i);
      adc_q[s] = quantize(value_q);
    end
    if (valid_gap[s] > 0) begin
      adc_valid[s] = 1'b0;
      valid_gap[s] = valid_gap[s] - 1;
    end else begin
      adc_valid[s] = 1'b1;
    end
    if ((random_source || record_deliveries) && adc_valid[s]) begin
      if (delivered[s] < MAX_DELIVERIES) begin
        delivered_i[s][delivered[s]] = shortint'($signed(adc_i[s]));
        delivered_q[s][delivered[s]] = shortint'($signed(adc_q[s]));
        delivered[s]++;
      end else begin
        fail($sformatf("record of converter %0d full", s));
      end
    end
  endtask

  for (genvar s = 0; s < STREAMS; s++) begin : converter
    initial begin
      real edge_ns;
      adc_clk[s] = 1'b0;
      adc_rst_n[s] = 1'b0;
      adc_i[s] = '0;
      adc_q[s] = '0;
      adc_valid[s] = 1'b0;
      valid_gap[s] = 0;
      wait (adc_started[s]);
      edge_ns = adc_first_edge_ns[s] / time_scale;
      drive_sample(s, bench_ns(edge_ns));
      forever begin
        if (bench_ns(edge_ns) > $realtime)
          #(grid_time(edge_ns) - $realtime);
        adc_clk[s] = 1'b1;
        edge_ns += adc_period_ns[s] / time_scale / 2.0;
        #(grid_time(edge_ns) - $realtime);
        adc_clk[s] = 1'b0;
        edge_ns += adc_period_ns[s] / time_scale / 2.0;
        // a stopped clock holds low, and its next sample is taken at the edge that ends the stop
        if (adc_hold_ns[s] > 0.0) begin
          edge_ns += adc_hold_ns[s] / time_scale;
          adc_hold_ns[s] = 0.0;
        end
        drive_sample(s, bench_ns(edge_ns));
      end
    end
  end

  // output capture
  int output_count = 0;
  longint valid_count = 0;
  real output_time_ns [MAX_OUTPUTS];
  shortint output_i [STREAMS][MAX_OUTPUTS];
  shortint output_q [STREAMS][MAX_OUTPUTS];
  bit expect_zero [STREAMS];
  bit expect_no_valid = 1'b0;

  always @(negedge core_clk) begin
    if (core_rst_n === 1'b1 && $realtime > core_release_ns + bench_ns(50.0) && $isunknown(eq_valid))
      fail("eq_valid unknown after core reset");
    if (eq_valid === 1'b1) begin
      valid_count++;
      if (expect_no_valid)
        fail("eq_valid while the core is in reset");
      if (output_count < MAX_OUTPUTS) begin
        output_time_ns[output_count] = $realtime;
        for (int s = 0; s < STREAMS; s++) begin
          output_i[s][output_count] = shortint'($signed(eq_data[s][23:12]));
          output_q[s][output_count] = shortint'($signed(eq_data[s][11:0]));
          if (expect_zero[s] && eq_data[s] !== 24'h0)
            fail($sformatf("eq_data%0d is %h while its reader has not started", s, eq_data[s]));
        end
        output_count++;
      end
    end
  end

  // equalizer data holds between samples
  logic [23:0] held_data [STREAMS];
  bit held_known = 1'b0;

  always @(negedge core_clk) begin
    if (core_rst_n !== 1'b1) begin
      held_known = 1'b0;
    end else begin
      if (held_known && eq_valid !== 1'b1) begin
        for (int s = 0; s < STREAMS; s++) begin
          if (eq_data[s] !== held_data[s])
            fail($sformatf("eq_data%0d changed from %h to %h without eq_valid", s, held_data[s], eq_data[s]));
        end
      end
      for (int s = 0; s < STREAMS; s++)
        held_data[s] = eq_data[s];
      held_known = 1'b1;
    end
  end

  // exact datapath check
  localparam int DATAPATH_OUTPUTS = 5000;
  localparam real CORE_HOLD_NS = 3000.0;

  task automatic wait_valid(input int count);
    longint first;
    first = valid_count;
    while (valid_count < first + count)
      @(negedge core_clk);
  endtask

  `include "asrc_tb_reference.svh"

  // register port protocol, as the block sees it at the rising edge
  typedef enum int {PORT_IDLE, PORT_REQUEST, PORT_ACKNOWLEDGE, PORT_RELEASE} port_state_t;
  port_state_t port_state = PORT_IDLE;
  logic request_seen = 1'b0;
  logic cfg_reset_seen = 1'b1;
  int cycles_since_cfg_release = 0;
  int acknowledges = 0;
  bit hold_acknowledge = 1'b0;

  always @(posedge cfg_clk) begin
    request_seen <= reg_req;
    cfg_reset_seen <= ~cfg_rst_n;
    if (cfg_rst_n !== 1'b1)
      cycles_since_cfg_release <= 0;
    else if (cycles_since_cfg_release < 1000000)
      cycles_since_cfg_release <= cycles_since_cfg_release + 1;
  end

  always @(negedge cfg_clk) begin
    if (cfg_reset_seen || cfg_rst_n !== 1'b1) begin
      if (reg_ack !== 1'b0)
        fail("reg_ack is not low during the cfg reset");
      port_state = PORT_IDLE;
    end else begin
      if ($isunknown(reg_ack))
        fail("reg_ack unknown");
      if (reg_ack === 1'b1 && hold_acknowledge)
        fail("reg_ack rose while the core is in reset");
      case (port_state)
        PORT_IDLE: begin
          if (reg_ack === 1'b1 && request_seen !== 1'b1)
            fail("reg_ack high without a request");
          else if (request_seen === 1'b1)
            port_state = PORT_REQUEST;
        end
      endcase
      case (port_state)
        PORT_REQUEST: begin
          if (reg_ack === 1'b1) begin
            acknowledges++;
            if (cycles_since_cfg_release <= 16)
              fail($sformatf("reg_ack rose %0d cycles after the cfg reset ended", cycles_since_cfg_release));
            port_state = PORT_ACKNOWLEDGE;
          end else if (request_seen !== 1'b1) begin
            port_state = PORT_IDLE;
          end
        end
        PORT_ACKNOWLEDGE: begin
          if (request_seen !== 1'b1)
            port_state = reg_ack === 1'b1 ? PORT_RELEASE : PORT_IDLE;
          else if (reg_ack !== 1'b1)
            fail("reg_ack fell while reg_req was high");
        end
        PORT_RELEASE: begin
          if (request_seen === 1'b1 && reg_ack === 1'b1)
            fail("reg_req rose again before reg_ack fell");
          if (reg_ack !== 1'b1)
            port_state = PORT_IDLE;
        end
        default: begin
        end
      endcase
    end
  end

  // register master
  real request_ns = 0.0;
  real latency_ns = 0.0;
  real worst_latency_ns = 0.0;
  bit check_latency = 1'b0;
  int latency_accesses = 0;

  // request register, two-flop synchronizer, decode and issue, partition input register,
  // the free cycle (coef_ack within 10 cycles), coef_ack, top and sequencer input registers,
  // reply register, acknowledge synchronizer, output register and the master sampling on the
  // falling edge
  function automatic real latency_bound_ns();
    return 6.0 * cfg_period_ns + 22.0 * core_period_ns;
  endfunction

  // Accesses aimed at a reset: where one that starts at a release is taken, and where a reset
  // falls in an access. Both are printed, so that a run at other clocks shows the same aim.
  string aim_label = "";
  real aim_ns;
  int aim_cfg_edges;

  task automatic aim_at_release(input string label);
    aim_label = label;
    aim_ns = $realtime;
    aim_cfg_edges = 0;
  endtask

  always @(posedge cfg_clk)
    if (aim_label != "") begin
      aim_cfg_edges++;
      if (reg_req === 1'b1) begin
        $display("AIM %s: request taken at cfg_clk edge %0d after the release, %0.2f core cycles after it", aim_label,
                 aim_cfg_edges, cycles_since(aim_ns));
        aim_label = "";
      end
    end

  task automatic aim_in_access(input string label);
    $display("AIM %s: reset %0.2f core cycles and %0.2f cfg_clk cycles after the request, reg_ack %b", label,
             cycles_since(request_ns), ($realtime - request_ns) / cfg_period_ns, reg_ack);
  endtask

  // the last rising core_clk edge, to aim a request at a phase of core_clk
  real core_edge_ns = 0.0;

  always @(posedge core_clk)
    core_edge_ns = $realtime;

  task automatic reg_start(input bit write, input logic [11:0] address, input logic [31:0] data);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    request_ns = $realtime;
  endtask

  // The rest of an access runs in the register_access process, because Verilator copies a
  // task's body into every caller and this one has hundreds of them. The checks of a read
  // that expects a value or reads STATUS run there too.
  typedef enum int {CHECK_NONE, CHECK_VALUE, CHECK_STATUS} access_check_t;
  bit access_pending = 1'b0;
  logic [31:0] access_data;
  access_check_t access_check = CHECK_NONE;
  logic [31:0] access_expected;
  logic [3:0] access_hold_mask;
  string access_label;

  task automatic reg_finish(output logic [31:0] data);
    @(negedge cfg_clk);
    access_pending = 1'b1;
    wait (!access_pending);
    data = access_data;
  endtask

  // reg_finish has taken the first edge itself, so that the edge is the next one after the
  // caller's own events
  always begin : register_access
    int waited;
    wait (access_pending);
    waited = 1;
    while (reg_ack !== 1'b1) begin
      @(negedge cfg_clk);
      waited++;
      if (waited > ACCESS_TIMEOUT_CYCLES) begin
        fail($sformatf("no reg_ack for the access to %h", reg_addr));
        end_run();
      end
    end
    latency_ns = $realtime - request_ns;
    if (check_latency) begin
      latency_accesses++;
      if (latency_ns > worst_latency_ns)
        worst_latency_ns = latency_ns;
      if (latency_ns > latency_bound_ns())
        fail($sformatf("access to %h took %0.1f ns, bound %0.1f ns", reg_addr, latency_ns, latency_bound_ns()));
    end
    access_data = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
      if (waited > ACCESS_TIMEOUT_CYCLES) begin
        fail($sformatf("reg_ack stuck high after the access to %h", reg_addr));
        end_run();
      end
    end while (reg_ack !== 1'b0);

    case (access_check)
      CHECK_VALUE: begin
        if (access_data !== access_expected)
          fail($sformatf("%s: register %h reads %h, expected %h", access_label, reg_addr, access_data, access_expected));
      end
      CHECK_STATUS: begin
        if (access_data[8] !== (access_data[7:4] == 4'hF))
          fail($sformatf("%s: STATUS %h, all-locked bit disagrees with the lock bits", access_label, access_data));
        if ((access_data[7:4] & ~access_data[3:0]) != 4'h0)
          fail($sformatf("%s: STATUS %h, a stream is locked but not running", access_label, access_data));
        if ((access_data[7:4] & access_hold_mask) != access_hold_mask)
          fail($sformatf("%s: STATUS %h, streams %b must stay locked", access_label, access_data, access_hold_mask));
      end
      default: begin
      end
    endcase
    access_check = CHECK_NONE;
    access_pending = 1'b0;
  end

  task automatic reg_write32(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    @(negedge cfg_clk);
    reg_start(1'b1, address, data);
    reg_finish(unused);
  endtask

  task automatic reg_read32(input logic [11:0] address, output logic [31:0] data);
    @(negedge cfg_clk);
    reg_start(1'b0, address, 32'h0);
    reg_finish(data);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string label);
    logic [31:0] data;
    access_check = CHECK_VALUE;
    access_expected = expected;
    access_label = label;
    reg_read32(address, data);
  endtask

  function automatic logic [31:0] coef_word(input logic [11:0] value);
    return {{20{value[11]}}, value};
  endfunction

  task automatic load_coefficients(input int first, input int count);
    for (int index = first; index < first + count; index++)
      reg_write32(ADDR_COEF + 12'(index), coef_word(coef_table[index]));
  endtask

  task automatic verify_coefficients(input int copy, input int first, input int count, input int step);
    logic [31:0] data;
    int mismatches;
    mismatches = 0;
    reg_write32(ADDR_COEF_SELECT, 32'(copy));
    for (int index = first; index < first + count; index += step) begin
      reg_read32(ADDR_COEF + 12'(index), data);
      if (data !== coef_word(coef_table[index])) begin
        mismatches++;
        if (mismatches <= 8)
          fail($sformatf("copy %0d coefficient %0d reads %h, expected %h", copy, index, data, coef_word(coef_table[index])));
      end
    end
    if (mismatches > 8)
      fail($sformatf("copy %0d: %0d coefficient mismatches in all", copy, mismatches));
  endtask

  // status polling
  logic [31:0] last_status;

  task automatic read_status(input logic [3:0] hold_mask, input string label);
    access_check = CHECK_STATUS;
    access_hold_mask = hold_mask;
    access_label = label;
    reg_read32(ADDR_STATUS, last_status);
  endtask

  function automatic real cycles_since(input real from_ns);
    return ($realtime - from_ns) / core_period_ns;
  endfunction

  task automatic wait_lock(input logic [3:0] mask, input logic [3:0] hold_mask, input real from_ns,
                           input string label, output real locked_ns);
    locked_ns = -1.0;
    forever begin
      read_status(hold_mask, label);
      if ((last_status[7:4] & mask) == mask) begin
        locked_ns = $realtime;
        $display("LOCK %s: streams %b locked %0.0f cycles after %0.0f ns", label, mask, cycles_since(from_ns), from_ns);
        return;
      end
      if (cycles_since(from_ns) > LOCK_CYCLES) begin
        fail($sformatf("%s: streams %b not locked within %0d cycles (STATUS %h)", label, mask, LOCK_CYCLES, last_status));
        return;
      end
    end
  endtask

  task automatic wait_running(input logic [3:0] mask, input logic [3:0] hold_mask, input real from_ns,
                              input real limit_cycles, input string label);
    forever begin
      read_status(hold_mask, label);
      if ((last_status[3:0] & mask) == mask)
        return;
      if (cycles_since(from_ns) > limit_cycles) begin
        fail($sformatf("%s: streams %b not running after %0.0f cycles (STATUS %h)", label, mask, limit_cycles, last_status));
        return;
      end
    end
  endtask

  task automatic watch_lock(input real cycles, input logic [3:0] hold_mask, input string label);
    real start_ns;
    start_ns = $realtime;
    while (cycles_since(start_ns) < cycles)
      read_status(hold_mask, label);
  endtask

  task automatic check_levels(input logic [3:0] mask, input string label);
    logic [31:0] level;
    for (int s = 0; s < STREAMS; s++) begin
      if (mask[s]) begin
        reg_read32(ADDR_LEVEL + 12'(s), level);
        if (level > LEVEL_HIGH || level < LEVEL_LOW)
          fail($sformatf("%s: LEVEL%0d is %0d at the reader start, expected %0d to %0d", label, s, level, LEVEL_LOW, LEVEL_HIGH));
      end
    end
  endtask

  // sampling-time analysis
  function automatic int first_output_after(input real time_ns);
    int low;
    int high;
    int middle;
    low = 0;
    high = output_count;
    while (low < high) begin
      middle = (low + high) / 2;
      if (output_time_ns[middle] < time_ns)
        low = middle + 1;
      else
        high = middle;
    end
    return low;
  endfunction

  function automatic real correlate(input int s, input int start, input int first_symbol);
    int sum;
    int sample_i;
    int sample_q;
    int sign_i;
    int sign_q;
    sum = 0;
    for (int n = 0; n < WINDOW_SYMBOLS; n++) begin
      sample_i = output_i[s][start + 2 * n];
      sample_q = output_q[s][start + 2 * n];
      sign_i = symbol_i[first_symbol + n];
      sign_q = symbol_q[first_symbol + n];
      sum += sample_i * sign_i + sample_q * sign_q;
    end
    return real'(sum);
  endfunction

  function automatic int expected_symbol_shift(input int s, input int reference);
    return -$rtoi($floor((path_delay_ns[s] - path_delay_ns[reference]) / symbol_ns + 0.5));
  endfunction

  // one analysis process, called through check_timing
  bit timing_pending = 1'b0;
  real timing_from_ns;
  real timing_to_ns;
  logic [3:0] timing_mask;
  bit timing_bounded;
  string timing_label;
  real timing_window_spread;
  real timing_output_spread;

  task automatic check_timing(input real from_ns, input real to_ns, input logic [3:0] mask,
                              input bit bounded, input string label);
    timing_from_ns = from_ns;
    timing_to_ns = to_ns;
    timing_mask = mask;
    timing_bounded = bounded;
    timing_label = label;
    timing_pending = 1'b1;
    wait (!timing_pending);
  endtask

  always begin : timing_analysis
    wait (timing_pending);
    analyse_timing(timing_from_ns, timing_to_ns, timing_mask, timing_bounded, timing_label);
    timing_pending = 1'b0;
  end

  // symbol samples are found by correlation with the sent symbols, and each output's timing error
  // is (output - ideal) projected on the known slope, in input samples. The per-output bound
  // carries ESTIMATE_MARGIN because the estimate itself scatters by about 0.0025 sample (the
  // interpolator's own error), while the window means carry the plain 1/32.
  task automatic analyse_timing(input real from_ns, input real to_ns, input logic [3:0] mask,
                                input bit bounded, input string label);
    int first;
    int last;
    int windows;
    int base;
    int reference;
    int parity [STREAMS];
    int offset [STREAMS];
    real window_error [STREAMS];
    real sample_error [STREAMS][WINDOW_OUTPUTS];
    bit sample_used [STREAMS][WINDOW_OUTPUTS];
    real error_sum [STREAMS];
    real worst_sample [STREAMS];
    real worst_window [STREAMS];
    real worst_window_spread;
    real worst_sample_spread;
    real sample_bound;
    int sample_failures;
    int spread_failures;
    int checked;

    first = first_output_after(from_ns);
    last = first_output_after(to_ns);
    windows = (last - first - 2) / WINDOW_OUTPUTS;
    if (windows < 2) begin
      fail($sformatf("%s: only %0d outputs to analyse", label, last - first));
      return;
    end
    reference = 0;
    while (!mask[reference])
      reference++;
    sample_bound = TOLERANCE + ESTIMATE_MARGIN;
    worst_window_spread = 0.0;
    worst_sample_spread = 0.0;
    sample_failures = 0;
    spread_failures = 0;
    checked = 0;
    for (int s = 0; s < STREAMS; s++) begin
      error_sum[s] = 0.0;
      worst_sample[s] = 0.0;
      worst_window[s] = 0.0;
      parity[s] = 0;
      offset[s] = 0;
      window_error[s] = 0.0;
    end

    for (int w = 0; w < windows; w++) begin
      base = first + w * WINDOW_OUTPUTS;

      // symbol index of every stream
      for (int s = 0; s < STREAMS; s++) begin
        real best;
        int best_parity;
        int best_offset;
        int low;
        int high;
        if (!mask[s])
          continue;
        if (w == 0) begin
          int now_symbol;
          now_symbol = $rtoi($floor((output_time_ns[base] - signal_origin_ns - path_delay_ns[s]) / symbol_ns));
          low = now_symbol - 240;
          high = now_symbol + 4;
        end else begin
          low = offset[s] + WINDOW_SYMBOLS - 3;
          high = offset[s] + WINDOW_SYMBOLS + 3;
        end
        if (low < PULSE_SPAN)
          low = PULSE_SPAN;
        if (high > MAX_SYMBOLS - WINDOW_SYMBOLS - PULSE_SPAN)
          high = MAX_SYMBOLS - WINDOW_SYMBOLS - PULSE_SPAN;
        best = -1.0e30;
        best_parity = 0;
        best_offset = low;
        for (int p = 0; p < 2; p++) begin
          for (int d = low; d <= high; d++) begin
            real value;
            value = correlate(s, base + p, d);
            if (value > best) begin
              best = value;
              best_parity = p;
              best_offset = d;
            end
          end
        end
        if (best < 0.85 * 2.0 * AMPLITUDE * WINDOW_SYMBOLS)
          fail($sformatf("%s: stream %0d output at %0.1f ns does not match the sent symbols (correlation %0.2f)",
                         label, s, output_time_ns[base], best / (2.0 * AMPLITUDE * WINDOW_SYMBOLS)));
        if (w > 0 && (best_parity != parity[s] || best_offset != offset[s] + WINDOW_SYMBOLS))
          fail($sformatf("%s: stream %0d slipped by %0d symbols and %0d samples near %0.1f ns",
                         label, s, best_offset - offset[s] - WINDOW_SYMBOLS, best_parity - parity[s], output_time_ns[base]));
        parity[s] = best_parity;
        offset[s] = best_offset;
      end

      // absolute alignment: every stream shows the symbol nearest in absolute time
      for (int s = 0; s < STREAMS; s++) begin
        if (!mask[s] || s == reference)
          continue;
        if (parity[s] != parity[reference] || offset[s] - offset[reference] != expected_symbol_shift(s, reference)) begin
          string note;
          note = parity[s] != parity[reference] ? " at the other parity" : "";
          spread_failures++;
          if (spread_failures <= 4)
            fail($sformatf("%s: stream %0d shows symbol %0d%s when stream %0d shows %0d near %0.1f ns, %0.2f input samples apart in absolute time",
                           label, s, offset[s], note, reference, offset[reference],
                           output_time_ns[base],
                           (path_delay_ns[s] - path_delay_ns[reference] + (offset[s] - offset[reference]) * symbol_ns
                            + (parity[reference] - parity[s]) * symbol_ns / 2.0) / sample_ns));
        end
      end

      // timing error of every output, symbol and mid-symbol
      for (int s = 0; s < STREAMS; s++) begin
        real numerator;
        real denominator;
        for (int j = 0; j < WINDOW_OUTPUTS; j++)
          sample_used[s][j] = 1'b0;
        if (!mask[s])
          continue;
        numerator = 0.0;
        denominator = 0.0;
        for (int j = 0; j < WINDOW_OUTPUTS; j++) begin
          int k;
          int m;
          real ideal_i;
          real ideal_q;
          real slope_i;
          real slope_q;
          real power;
          real error_i;
          real error_q;
          k = offset[s] + j / 2;
          m = base + parity[s] + j;
          ideal_at(k, j % 2 == 1, ideal_i, ideal_q, slope_i, slope_q);
          power = slope_i * slope_i + slope_q * slope_q;
          error_i = output_i[s][m] - ideal_i;
          error_q = output_q[s][m] - ideal_q;
          numerator += error_i * slope_i + error_q * slope_q;
          denominator += power;
          sample_error[s][j] = 0.0;
          if (power >= 0.5 * mean_slope_power) begin
            sample_used[s][j] = 1'b1;
            sample_error[s][j] = (error_i * slope_i + error_q * slope_q) / power;
            checked++;
            if (magnitude(sample_error[s][j]) > magnitude(worst_sample[s]))
              worst_sample[s] = sample_error[s][j];
            if (bounded && magnitude(sample_error[s][j]) > sample_bound) begin
              string instant;
              instant = j % 2 == 1 ? "half a symbol after symbol" : "symbol";
              sample_failures++;
              if (sample_failures <= 6)
                fail($sformatf("%s: stream %0d output at %0.1f ns (%s %0d) sampled %0.4f input samples off",
                               label, s, output_time_ns[m], instant, k, sample_error[s][j]));
            end
          end
        end
        window_error[s] = numerator / denominator;
        error_sum[s] += window_error[s];
        if (magnitude(window_error[s]) > magnitude(worst_window[s]))
          worst_window[s] = window_error[s];
        if (bounded && magnitude(window_error[s]) > TOLERANCE)
          fail($sformatf("%s: stream %0d mean timing error %0.4f input samples near %0.1f ns",
                         label, s, window_error[s], output_time_ns[base]));
      end

      // streams against each other
      begin
        real low;
        real high;
        low = window_error[reference];
        high = window_error[reference];
        for (int s = 0; s < STREAMS; s++) begin
          if (!mask[s])
            continue;
          if (window_error[s] < low)
            low = window_error[s];
          if (window_error[s] > high)
            high = window_error[s];
        end
        if (high - low > worst_window_spread)
          worst_window_spread = high - low;
        if (bounded && high - low > TOLERANCE)
          fail($sformatf("%s: streams %0.4f input samples apart near %0.1f ns", label, high - low, output_time_ns[base]));
      end
      for (int j = 0; j < WINDOW_OUTPUTS; j++) begin
        real low;
        real high;
        bit any;
        any = 1'b0;
        low = 0.0;
        high = 0.0;
        for (int s = 0; s < STREAMS; s++) begin
          if (sample_used[s][j]) begin
            if (!any || sample_error[s][j] < low)
              low = sample_error[s][j];
            if (!any || sample_error[s][j] > high)
              high = sample_error[s][j];
            any = 1'b1;
          end
        end
        if (high - low > worst_sample_spread)
          worst_sample_spread = high - low;
        if (bounded && high - low > sample_bound) begin
          spread_failures++;
          if (spread_failures <= 4)
            fail($sformatf("%s: outputs %0.4f input samples apart at %0.1f ns",
                           label, high - low, output_time_ns[base + j]));
        end
      end
    end

    if (sample_failures > 6)
      fail($sformatf("%s: %0d of %0d outputs beyond %0.4f input sample", label, sample_failures, checked, sample_bound));
    if (spread_failures > 4)
      fail($sformatf("%s: %0d alignment failures in all", label, spread_failures));
    for (int s = 0; s < STREAMS; s++)
      if (mask[s])
        $display("TIMING %s: stream %0d mean %0.4f, window %0.4f, output %0.4f input samples, %0d windows from %0.0f ns",
                 label, s, error_sum[s] / windows, worst_window[s], worst_sample[s], windows, output_time_ns[first]);
    $display("TIMING %s: spread %0.4f per window, %0.4f per output", label, worst_window_spread, worst_sample_spread);
    timing_window_spread = worst_window_spread;
    timing_output_spread = worst_sample_spread;
  endtask

  // from lock, but never before the loops have had the settling time of the lock budget
  function automatic real settled_from(input real locked_ns, input real event_ns);
    real from_ns;
    from_ns = locked_ns + SETTLE_CYCLES * core_period_ns;
    if (from_ns < event_ns + SETTLED_CYCLES * core_period_ns)
      from_ns = event_ns + SETTLED_CYCLES * core_period_ns;
    return from_ns;
  endfunction

  task automatic wait_until(input real time_ns, input logic [3:0] hold_mask, input string label);
    while ($realtime < time_ns)
      read_status(hold_mask, label);
  endtask

  // bring-up
  real adc_ppm [STREAMS];
  real adc_phase_ns [STREAMS];
  real adc_release_ns [STREAMS];

  // +adc_ppm=a,b,c,d and +symbol_ppm=x replace every run's own offsets. The offsets may also be
  // separated by underscores, for run lists that split a run's plusargs at commas and name
  // make targets after them.
  bit adc_ppm_given = 1'b0;
  bit symbol_ppm_given = 1'b0;
  real adc_ppm_option [STREAMS];
  real symbol_ppm_option = 0.0;
  string adc_ppm_text;
  real symbol_ppm_own = 0.0;

  // with either option, the run's own offsets are printed beside those that replace them
  task automatic set_converters(input real ppm0, input real ppm1, input real ppm2, input real ppm3);
    adc_ppm[0] = ppm0;
    adc_ppm[1] = ppm1;
    adc_ppm[2] = ppm2;
    adc_ppm[3] = ppm3;
    if (test_name != "" && (adc_ppm_given || symbol_ppm_given))
      $display("OFFSETS run's own: converters %0.3f, %0.3f, %0.3f, %0.3f ppm, symbols %0.3f ppm", ppm0, ppm1, ppm2, ppm3,
               symbol_ppm_own);
    if (adc_ppm_given)
      adc_ppm = adc_ppm_option;
    for (int s = 0; s < STREAMS; s++)
      adc_period_ns[s] = sample_ns / (1.0 + adc_ppm[s] * 1.0e-6);
  endtask

  function automatic real symbol_period(input real ppm);
    symbol_ppm_own = ppm;
    return nominal_symbol_ns / (1.0 + (symbol_ppm_given ? symbol_ppm_option : ppm) * 1.0e-6);
  endfunction

  task automatic set_paths(input real path0, input real path1, input real path2, input real path3);
    path_delay_ns[0] = path0 * sample_ns;
    path_delay_ns[1] = path1 * sample_ns;
    path_delay_ns[2] = path2 * sample_ns;
    path_delay_ns[3] = path3 * sample_ns;
  endtask

  task automatic power_up();
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (4)
      @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_release_ns = $realtime;
    repeat (20)
      @(negedge cfg_clk);
    expect_register(ADDR_ID, ID_VALUE, "power-up");
  endtask

  // the converters run first and the core comes out of reset 3 us later, with a read in
  // the first cfg cycle after the core release
  task automatic start_converters(input real core_delay_ns);
    real start_ns;
    real next_ns;
    logic [31:0] data;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    expect_no_valid = 1'b0;
    // Converters that already run keep the edges that they took from the last origin, so the new
    // origin lies a whole number of standard picoseconds from it. A run with every clock scaled
    // would otherwise quantize some samples the other way.
    start_ns = $realtime + bench_ns(20.0);
    if (adc_started[0])
      signal_origin_ns += bench_ns(standard_time(start_ns) - standard_time(signal_origin_ns));
    else
      signal_origin_ns = start_ns;
    for (int s = 0; s < STREAMS; s++) begin
      adc_first_edge_ns[s] = start_ns + adc_phase_ns[s];
      adc_started[s] = 1'b1;
    end
    for (int round = 0; round < STREAMS; round++) begin
      int earliest;
      earliest = -1;
      for (int s = 0; s < STREAMS; s++)
        if (adc_rst_n[s] !== 1'b1 && (earliest < 0 || adc_release_ns[s] < adc_release_ns[earliest]))
          earliest = s;
      next_ns = start_ns + adc_release_ns[earliest];
      if (next_ns > $realtime)
        delay_until(next_ns);
      adc_rst_n[earliest] = 1'b1;
    end
    pause(core_delay_ns);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_release_ns = $realtime;
    aim_at_release("core release after the converters");
    reg_start(1'b0, ADDR_ID, 32'h0);
    reg_finish(data);
    if (data !== ID_VALUE)
      fail($sformatf("read in the first cycle after the core release returned %h", data));
  endtask

  task automatic core_reset_pulse(input int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (cycles)
      @(negedge core_clk);
    core_rst_n = 1'b1;
    core_release_ns = $realtime;
  endtask

  // register contents
  task automatic check_configuration_reset(input string label);
    expect_register(ADDR_ID, ID_VALUE, label);
    expect_register(ADDR_CONTROL, 32'h1F, label);
    expect_register(ADDR_KP_COMMON, 32'(KP_COMMON_RESET), label);
    expect_register(ADDR_KI_COMMON, 32'(KI_COMMON_RESET), label);
    expect_register(ADDR_KP_DIFF, 32'(KP_DIFF_RESET), label);
    expect_register(ADDR_KI_DIFF, 32'(KI_DIFF_RESET), label);
    expect_register(ADDR_K_FILL, 32'(K_FILL_RESET), label);
    expect_register(ADDR_LOCK_THRESHOLD, 32'(LOCK_THRESHOLD_RESET), label);
    expect_register(ADDR_ALIGN, 32'h0, label);
    expect_register(ADDR_COEF_SELECT, 32'h0, label);
  endtask

  task automatic check_writable(input logic [11:0] address, input logic [31:0] mask, input string label);
    logic [31:0] saved;
    reg_read32(address, saved);
    reg_write32(address, 32'hFFFF_FFFF);
    expect_register(address, mask, label);
    reg_write32(address, 32'h0);
    expect_register(address, 32'h0, label);
    reg_write32(address, 32'hA5A5_A5A5);
    expect_register(address, 32'hA5A5_A5A5 & mask, label);
    reg_write32(address, saved);
    expect_register(address, saved, label);
  endtask

  task automatic check_register_map();
    logic [31:0] status;
    logic [11:0] unlisted [5];
    check_writable(ADDR_CONTROL, 32'h0000_003F, "CONTROL");

    // IN_USE holds no stream while no reader runs, and every stream with MANUAL_RECOVERY set
    expect_register(ADDR_STATUS, 32'h0, "STATUS with no reader running");
    reg_write32(ADDR_CONTROL, MANUAL_RECOVERY | 32'h1F);
    expect_register(ADDR_STATUS, 32'h0000_1E00, "STATUS with MANUAL_RECOVERY set");
    reg_write32(ADDR_CONTROL, 32'h1F);
    expect_register(ADDR_STATUS, 32'h0, "STATUS with MANUAL_RECOVERY cleared");

    check_writable(ADDR_KP_COMMON, 32'h0000_01FF, "KP_COMMON");
    check_writable(ADDR_KI_COMMON, 32'h0000_01FF, "KI_COMMON");
    check_writable(ADDR_KP_DIFF, 32'h0000_01FF, "KP_DIFF");
    check_writable(ADDR_KI_DIFF, 32'h0000_01FF, "KI_DIFF");
    check_writable(ADDR_K_FILL, 32'h0000_01FF, "K_FILL");
    check_writable(ADDR_LOCK_THRESHOLD, 32'h0000_FFFF, "LOCK_THRESHOLD");
    check_writable(ADDR_ALIGN, 32'h0000_7777, "ALIGN");
    check_writable(ADDR_COEF_SELECT, 32'h0000_0003, "COEF_SELECT");

    // read-only fields and unlisted addresses
    reg_write32(ADDR_ID, 32'h0);
    expect_register(ADDR_ID, ID_VALUE, "write to ID");
    reg_read32(ADDR_STATUS, status);
    reg_write32(ADDR_STATUS, ~status);
    expect_register(ADDR_STATUS, status, "write to STATUS");
    for (int s = 0; s < STREAMS; s++) begin
      reg_write32(ADDR_LEVEL + 12'(s), 32'h1FF);
      expect_register(ADDR_LEVEL + 12'(s), 32'h0, "write to LEVEL");
      reg_write32(ADDR_DELAY + 12'(s), 32'h7);
      expect_register(ADDR_DELAY + 12'(s), 32'h0, "write to DELAY");
    end
    unlisted[0] = 12'h014;
    unlisted[1] = 12'h015;
    unlisted[2] = 12'h0FF;
    unlisted[3] = 12'h400;
    unlisted[4] = 12'h7FF;
    for (int u = 0; u < 5; u++) begin
      reg_write32(unlisted[u], 32'hFFFF_FFFF);
      expect_register(unlisted[u], 32'h0, "unlisted address");
    end
    expect_register(ADDR_SLIP, 32'h0, "power-up");
  endtask

  task automatic report_alignment(input string label);
    logic [31:0] level [STREAMS];
    logic [31:0] delay [STREAMS];
    for (int s = 0; s < STREAMS; s++) begin
      reg_read32(ADDR_LEVEL + 12'(s), level[s]);
      reg_read32(ADDR_DELAY + 12'(s), delay[s]);
      if (delay[s] > 32'd7)
        fail($sformatf("%s: DELAY%0d reads %0d", label, s, delay[s]));
    end
    $display("ALIGN %s: LEVEL %0d %0d %0d %0d, DELAY %0d %0d %0d %0d", label, level[0], level[1], level[2], level[3],
             delay[0], delay[1], delay[2], delay[3]);
  endtask

  task automatic check_slip(input logic [31:0] expected, input string label);
    expect_register(ADDR_SLIP, expected, label);
  endtask

  task automatic settle();
    repeat (SETTLE_CYCLES)
      @(negedge core_clk);
  endtask

  // lock against the end of the coefficient load that precedes acquisition
  real programmed_ns = -1.0;

  task automatic report_programming(input string label, input real locked_ns);
    if (locked_ns > 0.0 && programmed_ns > 0.0)
      $display("LOCK %s: %0.0f cycles after the end of programming at %0.0f ns, %0.0f cycles from it to the core release",
               label, (locked_ns - programmed_ns) / core_period_ns, programmed_ns, (core_release_ns - programmed_ns) / core_period_ns);
  endtask

  // a stream of traffic from power-up to lock
  task automatic bring_up(input int unsigned seed, input real traffic_cfg_period_ns, input string label,
                          output real locked_ns, input bit manual = 1'b0);
    make_symbols(seed);
    power_up();
    load_coefficients(0, COEFS);
    programmed_ns = $realtime;
    cfg_period_ns = cfg_ns(traffic_cfg_period_ns);
    start_converters(3000.0);
    if (manual)
      reg_write32(ADDR_CONTROL, MANUAL_RECOVERY | 32'h1F);
    wait_running(4'hF, 4'h0, core_release_ns, LOCK_CYCLES, label);
    check_levels(4'hF, label);
    wait_lock(4'hF, 4'h0, core_release_ns, label, locked_ns);
    report_programming(label, locked_ns);
  endtask

  task automatic run_workload();
    real locked_ns;
    real window_start_ns;
    real window_end_ns;
    longint window_start_count;
    real msps;
    logic [3:0] hold;
    // the whole run at the specified cfg_clk, since it gives the activity for power
    watchdog_ns = 2.5e6;
    cfg_period_ns = cfg_ns(cfg_default_ns);
    set_converters(40.0, -25.0, 10.0, -60.0);
    set_paths(0.0, 0.3, -0.2, 0.6);
    bring_up(32'h1234_5678, cfg_default_ns, "workload", locked_ns);
    hold = locked_ns > 0.0 ? 4'hF : 4'h0;
    settle();

    // coefficient writes and reads among the strobes
    check_latency = 1'b1;
    load_coefficients(0, 128);
    verify_coefficients(3, 0, 128, 1);
    check_latency = 1'b0;
    reg_write32(ADDR_COEF_SELECT, 32'h0);
    $display("LATENCY workload: %0d accesses, worst %0.1f ns, bound %0.1f ns", latency_accesses, worst_latency_ns, latency_bound_ns());

    // steady window
    wait_until(settled_from(locked_ns, core_release_ns), hold, "workload");
    @(negedge core_clk);
    window_start_ns = $realtime;
    window_start_count = valid_count;
    $display("FIGURE steady_start_ns %0.0f", window_start_ns);
    wait_until(core_release_ns + 35000.0 * core_period_ns, hold, "workload");

    @(negedge core_clk);
    window_end_ns = $realtime;
    msps = (valid_count - window_start_count) * 1000.0 / (window_end_ns - window_start_ns);
    $display("FIGURE steady_end_ns %0.0f", window_end_ns);
    $display("FIGURE output_msps %0.3f", msps);
    if (msps < 2000.0 / nominal_symbol_ns - 0.1 || msps > 2000.0 / nominal_symbol_ns + 0.1)
      fail($sformatf("output rate %0.3f MS/s, expected %0.1f", msps, 2000.0 / nominal_symbol_ns));
    report_alignment("workload");
    check_timing(window_start_ns, window_end_ns, 4'hF, 1'b1, "workload");
    check_slip(32'h0, "workload");
  endtask

  task automatic run_ppm();
    real locked_ns;
    real end_ns;
    watchdog_ns = 2.0e6;
    cfg_period_ns = cfg_ns(8.0);
    symbol_ns = symbol_period(35.0);
    set_converters(200.0, -200.0, 120.0, -80.0);
    set_paths(0.1, 0.35, 0.6, 0.85);
    bring_up(32'h2468_ACE1, 8.0, "ppm", locked_ns);
    end_ns = core_release_ns + 40000.0 * core_period_ns;
    wait_until(end_ns, locked_ns > 0.0 ? 4'hF : 4'h0, "ppm");
    report_alignment("ppm");
    check_slip(32'h0, "ppm");
    check_timing(settled_from(locked_ns, core_release_ns), end_ns, 4'hF, 1'b1, "ppm");
  endtask

  task automatic run_reset_stream();
    real locked_ns;
    real reset_ns;
    real release_ns;
    real relocked_ns;
    real cfg_reset_ns;
    logic [31:0] data;
    logic [31:0] configuration [12];
    watchdog_ns = 2.5e6;
    cfg_period_ns = cfg_ns(8.0);
    symbol_ns = symbol_period(-15.0);
    set_converters(60.0, -40.0, 100.0, -150.0);
    set_paths(0.0, 0.25, -0.3, 0.15);
    bring_up(32'h0BAD_CAFE, 8.0, "reset_stream", locked_ns);
    watch_lock(1000.0, locked_ns > 0.0 ? 4'hF : 4'h0, "before the converter reset");

    // converter 1 reset alone
    @(negedge adc_clk[1]);
    adc_rst_n[1] = 1'b0;
    reset_ns = $realtime;
    repeat (100)
      @(negedge core_clk);
    expect_zero[1] = 1'b1;
    read_status(4'b1101, "converter 1 in reset");
    if (last_status[1] !== 1'b0 || last_status[5] !== 1'b0)
      fail($sformatf("STATUS %h while converter 1 is in reset", last_status));
    wait_until(reset_ns + bench_ns(1000.0), 4'b1101, "converter 1 in reset");

    // release, with a write in the first cfg cycle after it
    @(negedge adc_clk[1]);
    adc_rst_n[1] = 1'b1;
    release_ns = $realtime;
    expect_zero[1] = 1'b0;
    aim_at_release("converter 1 release");
    reg_start(1'b1, ADDR_COEF_SELECT, 32'h2);
    reg_finish(data);
    expect_register(ADDR_COEF_SELECT, 32'h2, "write in the first cycle after the converter reset");
    wait_running(4'b0010, 4'b1101, release_ns, 2000.0, "converter 1 restart");
    check_levels(4'b0010, "converter 1 restart");
    wait_lock(4'b0010, 4'b1101, release_ns, "converter 1 relock", relocked_ns);
    check_timing(reset_ns, $realtime, 4'b1101, 1'b0, "others during the converter reset");
    wait_until(settled_from(relocked_ns, release_ns) + 2500.0 * core_period_ns, 4'hF, "after the converter reset");
    check_timing(settled_from(relocked_ns, release_ns), $realtime, 4'hF, 1'b1, "after the converter reset");
    check_slip(32'h0, "after the converter reset");

    // cfg reset alone: configuration and lock are kept
    for (int a = 0; a < 12; a++)
      if (a != ADDR_STATUS && a != ADDR_SLIP)
        reg_read32(12'(a), configuration[a]);
    @(negedge cfg_clk);
    cfg_reset_ns = $realtime;
    pause(3.1);
    cfg_rst_n = 1'b0;
    $display("AIM cfg reset: asserted %0.3f cfg_clk cycles after a falling edge", ($realtime - cfg_reset_ns) / cfg_period_ns);
    cfg_reset_ns = $realtime;
    repeat (3)
      @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    aim_at_release("cfg release");
    reg_start(1'b0, ADDR_ID, 32'h0);
    reg_finish(data);
    if (data !== ID_VALUE)
      fail($sformatf("read in the first cycle after the cfg reset returned %h", data));
    for (int a = 0; a < 12; a++)
      if (a != ADDR_STATUS && a != ADDR_SLIP)
        expect_register(12'(a), configuration[a], "configuration after the cfg reset");
    wait_until(cfg_reset_ns + 2500.0 * core_period_ns, 4'hF, "after the cfg reset");
    check_timing(cfg_reset_ns - bench_ns(1000.0), $realtime, 4'hF, 1'b1, "across the cfg reset");
    check_slip(32'h0, "after the cfg reset");
  endtask

  task automatic run_reset_core();
    real locked_ns;
    real reset_ns;
    real relocked_ns;
    logic [31:0] data;
    int probe;
    watchdog_ns = 2.5e6;
    cfg_period_ns = cfg_ns(8.0);
    symbol_ns = symbol_period(20.0);
    set_converters(-120.0, 150.0, -30.0, 70.0);
    set_paths(0.0, -0.2, 0.35, 0.1);
    bring_up(32'h5EED_0003, 8.0, "reset_core", locked_ns);
    watch_lock(1000.0, locked_ns > 0.0 ? 4'hF : 4'h0, "before the core reset");
    reg_write32(ADDR_COEF_SELECT, 32'h3);
    reg_write32(ADDR_ALIGN, 32'h3333);

    // core reset alone in traffic
    @(negedge core_clk);
    core_rst_n = 1'b0;
    reset_ns = $realtime;
    repeat (4)
      @(negedge core_clk);
    expect_no_valid = 1'b1;
    for (int s = 0; s < STREAMS; s++)
      expect_zero[s] = 1'b1;
    pause(500.0);

    // release, with a coefficient read in the first cfg cycle after it
    probe = 1234;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_release_ns = $realtime;
    expect_no_valid = 1'b0;
    aim_at_release("core release in traffic");
    reg_start(1'b0, ADDR_COEF + 12'(probe), 32'h0);
    reg_finish(data);
    if (data !== coef_word(coef_table[probe]))
      fail($sformatf("coefficient read in the first cycle after the core reset returned %h, expected %h",
                     data, coef_word(coef_table[probe])));
    while (cycles_since(core_release_ns) < 60.0)
      @(negedge core_clk);
    for (int s = 0; s < STREAMS; s++)
      expect_zero[s] = 1'b0;
    check_configuration_reset("after the core reset");
    verify_coefficients(0, 5, COEFS - 5, 97);
    wait_running(4'hF, 4'h0, core_release_ns, LOCK_CYCLES, "after the core reset");
    check_levels(4'hF, "after the core reset");
    wait_lock(4'hF, 4'h0, core_release_ns, "after the core reset", relocked_ns);
    wait_until(settled_from(relocked_ns, core_release_ns) + 2500.0 * core_period_ns,
               relocked_ns > 0.0 ? 4'hF : 4'h0, "after the core reset");
    check_timing(settled_from(relocked_ns, core_release_ns), $realtime, 4'hF, 1'b1, "after the core reset");
    check_slip(32'h0, "after the core reset");
  endtask

  // A cfg reset just after the port raises a request, with a write on the lines through the
  // reset. An access that the core side has already synchronized can still start after the
  // reset, and must perform the master's own command, a read of ID or a write of the kept
  // value. The request rises with the next core_clk edge in the given quarter of a core cycle,
  // and the reset follows at the given point of a cfg_clk cycle. Edges are chosen on the
  // standard clocks' picoseconds, so that a scaled run picks the same ones.
  task automatic reset_behind_request(input int quarter, input int point, input bit own_write,
                                      input logic [11:0] address, input logic [31:0] data,
                                      input logic [31:0] kept, output bit wrote);
    longint core_ps;
    longint lead_ps;
    int waited;
    real part;
    logic [31:0] value;

    // request edge
    core_ps = longint'(core_period_ns / time_scale * 1000.0);
    for (waited = 0; waited < 64; waited++) begin
      @(negedge cfg_clk);
      lead_ps = longint'(standard_time(core_edge_ns) * 1000.0)
                - longint'(standard_time($realtime + 1.5 * cfg_period_ns) * 1000.0);
      lead_ps = (lead_ps % core_ps + core_ps) % core_ps;
      if (lead_ps > 0 && lead_ps * 4 / core_ps == quarter)
        break;
    end
    if (waited == 64)
      fail($sformatf("no cfg_clk edge in 64 cycles puts the request in quarter %0d of core_clk", quarter));
    part = (point + 0.5) / RESET_POINTS;
    if (point == 0)
      $display("AIM cfg reset behind a request, quarter %0d: request rises %0.3f core cycles before core_clk",
               quarter, real'(lead_ps) / real'(core_ps));

    // own command, then the reset with a write on the lines
    if (own_write)
      reg_start(1'b1, address, kept);
    else
      reg_start(1'b0, ADDR_ID, 32'h0);
    repeat (2)
      @(posedge cfg_clk);
    pause(part * cfg_period_ns / time_scale);
    cfg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b1;
    reg_addr = address;
    reg_wdata = data;
    repeat (3)
      @(negedge cfg_clk);
    cfg_rst_n = 1'b1;

    // nothing else written
    reg_read32(address, value);
    wrote = value !== kept;
    if (wrote) begin
      fail($sformatf("%s request rose %0.3f core cycles before core_clk, cfg reset %0.3f cfg_clk cycles after it: %h reads %h, expected %h",
                     own_write ? "write" : "read", real'(lead_ps) / real'(core_ps), part, address, value, kept));
      reg_write32(address, kept);
    end
  endtask

  // register port only: the coefficient memories hold a few known words
  task automatic run_handshake();
    logic [31:0] data;
    int index [16];
    logic [11:0] value [16];
    int first;
    int second;
    logic [31:0] threshold;
    bit wrote;
    int writes;
    watchdog_ns = 2.0e6;
    cfg_period_ns = cfg_ns(cfg_default_ns);
    make_symbols(32'h0F0F_1357);
    set_converters(90.0, -110.0, 30.0, -10.0);
    set_paths(0.0, 0.0, 0.0, 0.0);
    power_up();
    check_configuration_reset("power-up");
    check_register_map();
    for (int t = 0; t < 16; t++) begin
      index[t] = (t * 131 + 7) % COEFS;
      value[t] = 12'(t * 397 + 1361);
      reg_write32(ADDR_COEF + 12'(index[t]), coef_word(value[t]));
    end
    start_converters(3000.0);
    for (int t = 0; t < 16; t++)
      expect_register(ADDR_COEF + 12'(index[t]), coef_word(value[t]), "coefficient readback");

    // cfg reset during a coefficient read, next access in the first cycle after it
    for (int trial = 0; trial < 12; trial++) begin
      first = trial % 16;
      second = (trial + 5) % 16;
      @(negedge cfg_clk);
      reg_start(1'b0, ADDR_COEF + 12'(index[first]), 32'h0);
      pause(10.3 + 31.0 * trial);
      aim_in_access($sformatf("cfg reset in a read, trial %0d", trial));
      cfg_rst_n = 1'b0;
      reg_req = 1'b0;
      repeat (2)
        @(negedge cfg_clk);
      cfg_rst_n = 1'b1;
      aim_at_release($sformatf("cfg release after a read, trial %0d", trial));
      if (trial % 2 == 0) begin
        reg_start(1'b0, ADDR_COEF + 12'(index[second]), 32'h0);
        reg_finish(data);
        if (data !== coef_word(value[second]))
          fail($sformatf("read after a cfg reset (trial %0d) returned %h, expected %h", trial, data, coef_word(value[second])));
      end else begin
        value[second] = ~value[second];
        reg_start(1'b1, ADDR_COEF + 12'(index[second]), coef_word(value[second]));
        reg_finish(data);
        expect_register(ADDR_COEF + 12'(index[second]), coef_word(value[second]), "write after a cfg reset");
      end
    end

    // cfg reset behind a request, a write to LOCK_THRESHOLD or to a coefficient on the lines
    reg_read32(ADDR_LOCK_THRESHOLD, threshold);
    writes = 0;
    for (int point = 0; point < RESET_POINTS; point++) begin
      for (int quarter = 0; quarter < 4; quarter++) begin
        if (point % 2 == 0)
          reset_behind_request(quarter, point, point % 4 == 2, ADDR_LOCK_THRESHOLD, 32'h1339, threshold, wrote);
        else
          reset_behind_request(quarter, point, point % 4 == 3, ADDR_COEF + 12'(index[6]), coef_word(~value[6]),
                               coef_word(value[6]), wrote);
        writes += wrote;
      end
    end
    for (int copy = 0; copy < STREAMS; copy++) begin
      reg_write32(ADDR_COEF_SELECT, 32'(copy));
      expect_register(ADDR_COEF + 12'(index[6]), coef_word(value[6]), $sformatf("copy %0d after the cfg resets", copy));
    end
    reg_write32(ADDR_COEF_SELECT, 32'h0);
    $display("HANDSHAKE cfg resets behind a request: the lines driven through the reset written in %0d of %0d",
             writes, 4 * RESET_POINTS);

    // cfg reset just after a core reset, while a read is in flight
    for (int trial = 0; trial < 8; trial++) begin
      first = (trial + 3) % 16;
      second = (trial + 9) % 16;
      @(negedge cfg_clk);
      reg_start(1'b0, ADDR_COEF + 12'(index[first]), 32'h0);
      pause(20.3 + 23.0 * trial);
      aim_in_access($sformatf("core reset in a read, cfg reset after it, trial %0d", trial));
      core_reset_pulse(4);
      pause(5.1 + 7.0 * (trial % 4));
      $display("AIM core and cfg reset, trial %0d: cfg reset %0.2f core cycles after the core release", trial,
               cycles_since(core_release_ns));
      cfg_rst_n = 1'b0;
      reg_req = 1'b0;
      repeat (2)
        @(negedge cfg_clk);
      cfg_rst_n = 1'b1;
      aim_at_release($sformatf("cfg release after a core reset, trial %0d", trial));
      value[second] = value[second] ^ 12'h5A5;
      reg_start(1'b1, ADDR_COEF + 12'(index[second]), coef_word(value[second]));
      reg_finish(data);
      expect_register(ADDR_COEF + 12'(index[second]), coef_word(value[second]), "write after a core and a cfg reset");
    end

    // core reset during a read: it completes once, with its own data
    for (int trial = 0; trial < 16; trial++) begin
      int previous;
      first = trial % 16;
      previous = acknowledges;
      @(negedge cfg_clk);
      if (trial % 2 == 0)
        reg_start(1'b0, ADDR_ID, 32'h0);
      else
        reg_start(1'b0, ADDR_COEF + 12'(index[first]), 32'h0);
      pause(4.3 + 19.0 * trial);
      aim_in_access($sformatf("core reset in a read, trial %0d", trial));
      core_reset_pulse(3);
      reg_finish(data);
      if (acknowledges != previous + 1)
        fail($sformatf("read across a core reset (trial %0d) acknowledged %0d times", trial, acknowledges - previous));
      if (trial % 2 == 0 && data !== ID_VALUE)
        fail($sformatf("ID read across a core reset (trial %0d) returned %h", trial, data));
      if (trial % 2 == 1 && data !== coef_word(value[first]))
        fail($sformatf("coefficient read across a core reset (trial %0d) returned %h, expected %h", trial, data, coef_word(value[first])));
    end

    // core reset during a coefficient write: the write is not lost
    for (int trial = 0; trial < 8; trial++) begin
      first = (trial * 3 + 1) % 16;
      value[first] = value[first] + 12'h123;
      @(negedge cfg_clk);
      reg_start(1'b1, ADDR_COEF + 12'(index[first]), coef_word(value[first]));
      pause(6.3 + 29.0 * trial);
      aim_in_access($sformatf("core reset in a write, trial %0d", trial));
      core_reset_pulse(3);
      reg_finish(data);
      expect_register(ADDR_COEF + 12'(index[first]), coef_word(value[first]), "write across a core reset");
    end

    // an access that starts while the core is in reset waits for its release
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (4)
      @(negedge cfg_clk);
    hold_acknowledge = 1'b1;
    reg_start(1'b0, ADDR_COEF + 12'(index[2]), 32'h0);
    pause(1000.0);
    @(negedge core_clk);
    hold_acknowledge = 1'b0;
    core_rst_n = 1'b1;
    core_release_ns = $realtime;
    reg_finish(data);
    if (data !== coef_word(value[2]))
      fail($sformatf("read held over a core reset returned %h, expected %h", data, coef_word(value[2])));
    reg_start(1'b1, ADDR_COEF_SELECT, 32'h1);
    reg_finish(data);
    expect_register(ADDR_COEF_SELECT, 32'h1, "write after a core reset");
    reg_write32(ADDR_COEF_SELECT, 32'h0);
    check_configuration_reset("after the core resets");
    for (int t = 0; t < 16; t++)
      expect_register(ADDR_COEF + 12'(index[t]), coef_word(value[t]), "coefficients after the resets");
    $display("HANDSHAKE %0d acknowledges", acknowledges);
  endtask

  task automatic run_coefficients();
    watchdog_ns = 4.0e6;
    cfg_period_ns = cfg_ns(8.0);
    make_symbols(32'hC0EF_F1C1);
    set_converters(25.0, -75.0, 140.0, -190.0);
    set_paths(0.0, 0.1, 0.2, 0.3);
    power_up();

    // the coefficient path answers while the converters are in reset
    reg_write32(ADDR_COEF + 12'd2047, coef_word(12'h800));
    expect_register(ADDR_COEF + 12'd2047, 32'hFFFF_F800, "coefficient with its converters in reset");
    start_converters(3000.0);
    wait_running(4'hF, 4'h0, core_release_ns, LOCK_CYCLES, "coefficients");

    // back-to-back writes among the strobes, then every copy read back
    check_latency = 1'b1;
    load_coefficients(0, COEFS);
    for (int copy = 0; copy < STREAMS; copy++)
      verify_coefficients(copy, copy, COEFS - copy, copy == 0 ? 1 : 7);
    check_latency = 1'b0;
    $display("LATENCY coefficients: %0d accesses, worst %0.1f ns, bound %0.1f ns", latency_accesses, worst_latency_ns, latency_bound_ns());
  endtask

  // symbol and parity of one stream in the window at base, within three symbols of a guess
  // first, then over the latencies that check_timing searches
  task automatic find_symbol(input int s, input int base, input int guess, output int symbol, output int parity,
                             output real match);
    int low;
    int high;
    real best;
    best = -1.0e30;
    symbol = 0;
    parity = 0;
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 0 && guess < 0)
        continue;
      if (pass == 0) begin
        low = guess - 3;
        high = guess + 3;
      end else begin
        int now_symbol;
        now_symbol = $rtoi($floor((output_time_ns[base] - signal_origin_ns - path_delay_ns[s]) / symbol_ns));
        low = now_symbol - 240;
        high = now_symbol + 4;
      end
      if (low < PULSE_SPAN)
        low = PULSE_SPAN;
      if (high > MAX_SYMBOLS - WINDOW_SYMBOLS - PULSE_SPAN)
        high = MAX_SYMBOLS - WINDOW_SYMBOLS - PULSE_SPAN;
      for (int p = 0; p < 2; p++) begin
        for (int d = low; d <= high; d++) begin
          real value;
          value = correlate(s, base + p, d);
          if (value > best) begin
            best = value;
            parity = p;
            symbol = d;
          end
        end
      end
      match = best / (2.0 * AMPLITUDE * WINDOW_SYMBOLS);
      if (match >= 0.85)
        return;
    end
  endtask

  // every timing bound on the window at base, for all four streams. symbol holds a guess of
  // each stream's symbol on entry and the symbol found on return, -1 for none.
  task automatic judge_window(input int base, inout int symbol [STREAMS], output bit good, output string reason);
    int parity [STREAMS];
    real match;
    real window_error [STREAMS];
    real sample_error [STREAMS][WINDOW_OUTPUTS];
    bit sample_used [STREAMS][WINDOW_OUTPUTS];
    real low;
    real high;
    good = 1'b1;
    reason = "";

    // symbols, and absolute alignment against stream 0
    for (int s = 0; s < STREAMS; s++) begin
      find_symbol(s, base, symbol[s], symbol[s], parity[s], match);
      if (match < 0.85) begin
        good = 1'b0;
        reason = $sformatf("stream %0d does not match the sent symbols (%0.2f)", s, match);
        symbol[s] = -1;
      end
    end
    if (!good)
      return;
    for (int s = 1; s < STREAMS; s++) begin
      if (parity[s] != parity[0] || symbol[s] - symbol[0] != expected_symbol_shift(s, 0)) begin
        good = 1'b0;
        reason = $sformatf("stream %0d shows symbol %0d parity %0d, stream 0 symbol %0d parity %0d", s, symbol[s], parity[s],
                           symbol[0], parity[0]);
        return;
      end
    end

    // window means and the error of every output with a strong slope
    for (int s = 0; s < STREAMS; s++) begin
      real numerator;
      real denominator;
      numerator = 0.0;
      denominator = 0.0;
      for (int j = 0; j < WINDOW_OUTPUTS; j++) begin
        real ideal_i;
        real ideal_q;
        real slope_i;
        real slope_q;
        real power;
        real error_i;
        real error_q;
        ideal_at(symbol[s] + j / 2, j % 2 == 1, ideal_i, ideal_q, slope_i, slope_q);
        power = slope_i * slope_i + slope_q * slope_q;
        error_i = output_i[s][base + parity[s] + j] - ideal_i;
        error_q = output_q[s][base + parity[s] + j] - ideal_q;
        numerator += error_i * slope_i + error_q * slope_q;
        denominator += power;
        sample_used[s][j] = power >= 0.5 * mean_slope_power;
        sample_error[s][j] = sample_used[s][j] ? (error_i * slope_i + error_q * slope_q) / power : 0.0;
        if (magnitude(sample_error[s][j]) > TOLERANCE + ESTIMATE_MARGIN) begin
          good = 1'b0;
          reason = $sformatf("stream %0d output sampled %0.4f input samples off", s, sample_error[s][j]);
        end
      end
      window_error[s] = numerator / denominator;
      if (magnitude(window_error[s]) > TOLERANCE) begin
        good = 1'b0;
        reason = $sformatf("stream %0d window mean %0.4f input samples", s, window_error[s]);
      end
    end

    // streams against each other
    low = window_error[0];
    high = window_error[0];
    for (int s = 1; s < STREAMS; s++) begin
      low = window_error[s] < low ? window_error[s] : low;
      high = window_error[s] > high ? window_error[s] : high;
    end
    if (high - low > TOLERANCE) begin
      good = 1'b0;
      reason = $sformatf("window means %0.4f input samples apart", high - low);
    end
    for (int j = 0; j < WINDOW_OUTPUTS; j++) begin
      bit any;
      any = 1'b0;
      for (int s = 0; s < STREAMS; s++) begin
        if (sample_used[s][j]) begin
          if (!any || sample_error[s][j] < low)
            low = sample_error[s][j];
          if (!any || sample_error[s][j] > high)
            high = sample_error[s][j];
          any = 1'b1;
        end
      end
      if (any && high - low > TOLERANCE + ESTIMATE_MARGIN) begin
        good = 1'b0;
        reason = $sformatf("outputs %0.4f input samples apart", high - low);
      end
    end
  endtask

  // the first window from which every later window up to to_ns meets every timing bound,
  // searched back from the last window
  task automatic measure_recovery(input real event_ns, input real to_ns, input string label, output real recovered_ns);
    int first;
    int windows;
    int settled;
    int symbol [STREAMS];
    bit good;
    string reason;
    string last_reason;
    first = first_output_after(event_ns);
    windows = (first_output_after(to_ns) - first - 2) / WINDOW_OUTPUTS;
    settled = windows;
    last_reason = "";
    for (int s = 0; s < STREAMS; s++)
      symbol[s] = -1;
    for (int w = windows - 1; w >= 0; w--) begin
      judge_window(first + w * WINDOW_OUTPUTS, symbol, good, reason);
      if (!good) begin
        last_reason = reason;
        break;
      end
      settled = w;
      for (int s = 0; s < STREAMS; s++)
        symbol[s] -= WINDOW_SYMBOLS;
    end
    if (settled + 2 > windows) begin
      recovered_ns = -1.0;
      fail($sformatf("%s: the streams are not within the timing bounds by %0.0f cycles after %0.0f ns (%s)", label,
                     cycles_since(event_ns), event_ns, last_reason));
      return;
    end
    recovered_ns = output_time_ns[first + settled * WINDOW_OUTPUTS];
    $display("RECOVERY %s: %0.0f cycles", label, (recovered_ns - event_ns) / core_period_ns);
    $display("RECOVERY %s: within the timing bounds from window %0d of %0d, the last window outside them had %s", label,
             settled, windows, settled == 0 ? "none" : last_reason);
  endtask

  // every LEVEL read over a number of rounds, spaced unevenly so that the reads meet the
  // converter edges at every phase
  task automatic average_levels(input int rounds, output real mean [STREAMS]);
    logic [31:0] level;
    for (int s = 0; s < STREAMS; s++)
      mean[s] = 0.0;
    for (int round = 0; round < rounds; round++) begin
      for (int s = 0; s < STREAMS; s++) begin
        reg_read32(ADDR_LEVEL + 12'(s), level);
        mean[s] += real'(level) / rounds;
      end
      repeat ((round * 7) % 11)
        @(negedge core_clk);
    end
  endtask

  task automatic run_slips();
    real locked_ns;
    real gap_ns;
    real full_ns;
    real relocked_ns;
    real held_ns;
    real release_ns;
    real recovered_ns;
    logic [31:0] slip;
    logic [31:0] level;
    int base;
    int symbol [STREAMS];
    int parity [STREAMS];
    real match;
    int behind;
    int expected_behind;
    real level_mean [STREAMS];
    real lag_exact;
    int lag [STREAMS];
    int lateness [STREAMS];
    int lowest;
    int latest;
    int rule_delay;
    logic [31:0] align;
    logic [31:0] delay [STREAMS];
    watchdog_ns = 4.0e6;
    cfg_period_ns = cfg_ns(8.0);
    symbol_ns = symbol_period(0.0);
    set_converters(30.0, -50.0, 80.0, -20.0);
    set_paths(0.0, 0.15, -0.1, 0.05);
    bring_up(32'h51_1905, 8.0, "slips", locked_ns, 1'b1);
    watch_lock(1000.0, locked_ns > 0.0 ? 4'hF : 4'h0, "before the slips");

    // converter 2 stops for 200 samples: empty slip and restart
    gap_ns = $realtime;
    valid_gap[2] = 200;
    slip = 32'h0;
    while (slip[2] !== 1'b1 && cycles_since(gap_ns) < 3000.0)
      reg_read32(ADDR_SLIP, slip);
    if (slip !== 32'h4)
      fail($sformatf("SLIP %h after converter 2 stopped, expected 00000004", slip));
    read_status(4'b1011, "empty slip");
    if (last_status[2] !== 1'b0)
      fail($sformatf("STATUS %h, stream 2 still running after its empty slip", last_status));
    wait_running(4'b0100, 4'b1011, gap_ns, 4000.0, "after the empty slip");
    check_levels(4'b0100, "after the empty slip");
    wait_lock(4'b0100, 4'b1011, gap_ns, "after the empty slip", relocked_ns);
    check_timing(gap_ns, $realtime, 4'b1011, 1'b0, "others during the empty slip");
    wait_until(settled_from(relocked_ns, gap_ns) + 2500.0 * core_period_ns, 4'hF, "after the empty slip");
    check_timing(settled_from(relocked_ns, gap_ns), $realtime, 4'hF, 1'b1, "after the empty slip");
    reg_write32(ADDR_SLIP, 32'h0000_00FB);
    check_slip(32'h4, "SLIP after clearing other bits");
    reg_write32(ADDR_SLIP, 32'h4);
    check_slip(32'h0, "SLIP after clearing");

    // converter 3 runs above its range until its FIFO fills. The writer stops at 256 in its own
    // view, so the reader's level stays a few words short of it while the reader consumes, and
    // the full slip is reported from 240 on.
    full_ns = $realtime;
    adc_period_ns[3] = bench_ns(7.0);
    level = 32'h0;
    while (level < FULL_LEVEL && cycles_since(full_ns) < LOCK_CYCLES) begin
      reg_read32(ADDR_LEVEL + 12'd3, level);
      read_status(4'h0, "full FIFO");
      if (last_status[3] !== 1'b1)
        fail($sformatf("STATUS %h, stream 3 stopped while its FIFO filled", last_status));
    end
    if (level < FULL_LEVEL)
      fail($sformatf("LEVEL3 reached only %0d with converter 3 fast", level));
    repeat (200)
      @(negedge core_clk);
    reg_read32(ADDR_SLIP, slip);
    $display("SLIP %h with the FIFO of stream 3 full", slip);
    if (slip !== 32'h80)
      fail($sformatf("SLIP %h with converter 3 fast, expected the full slip of stream 3 alone", slip));
    adc_period_ns[3] = sample_ns / (1.0 + adc_ppm[3] * 1.0e-6);
    full_ns = $realtime;
    wait_lock(4'hF, 4'h0, full_ns, "after the full FIFO", relocked_ns);
    report_alignment("after the full FIFO");

    // Stream 3 leaves lock while the fill term drains its FIFO, for about 35,000 cycles, so its
    // alignment is judged only once it has held lock again for 2,000 cycles.
    held_ns = -1.0;
    while (cycles_since(full_ns) < 60000.0 && (held_ns < 0.0 || cycles_since(held_ns) < 2000.0)) begin
      read_status(4'b0111, "after the full FIFO");
      if (last_status[7] !== 1'b1)
        held_ns = -1.0;
      else if (held_ns < 0.0)
        held_ns = $realtime;
    end
    if (held_ns < 0.0 || cycles_since(held_ns) < 2000.0) begin
      fail($sformatf("stream 3 not locked for 2,000 cycles within 60,000 cycles of the full slip (STATUS %h), its alignment cannot be judged",
                     last_status));
      held_ns = $realtime - 1500.0 * core_period_ns;
    end else begin
      $display("LOCK after the full slip: stream 3 locked from %0.0f cycles after converter 3 returned to its rate",
               (held_ns - full_ns) / core_period_ns);
    end
    report_alignment("after the full slip");

    // stream 3 runs clean but whole symbols behind the others, once the alignment has taken
    // the new levels
    check_timing(held_ns + 500.0 * core_period_ns, $realtime, 4'b0111, 1'b0, "others after the full slip");
    check_timing(held_ns + 500.0 * core_period_ns, $realtime, 4'b1000, 1'b0, "stream 3 after the full slip");

    // Stream 3 lies whole symbols behind by the excess of its level, which the alignment
    // decision takes up to three symbols of. The lags come from the averaged levels, the
    // decision from the rule on those lags, and the expected shift from the delays in use.
    average_levels(48, level_mean);
    reg_read32(ADDR_ALIGN, align);
    for (int s = 0; s < STREAMS; s++) begin
      reg_read32(ADDR_DELAY + 12'(s), delay[s]);
      lag_exact = (level_mean[s] * adc_period_ns[s] - level_mean[0] * adc_period_ns[0]) / symbol_ns;
      lag[s] = $rtoi($floor(lag_exact + 0.5));
      if (lag_exact - lag[s] > 0.3 || lag[s] - lag_exact > 0.3)
        fail($sformatf("after the full slip the level of stream %0d lies %0.2f symbols from stream 0's, too far from a whole symbol to judge",
                       s, lag_exact));
    end
    lowest = lag[0];
    for (int s = 1; s < STREAMS; s++)
      if (lag[s] < lowest)
        lowest = lag[s];
    latest = 0;
    for (int s = 0; s < STREAMS; s++) begin
      lateness[s] = lag[s] - lowest > 3 ? 3 : lag[s] - lowest;
      if (lateness[s] > latest)
        latest = lateness[s];
    end
    for (int s = 0; s < STREAMS; s++) begin
      rule_delay = int'(align[4 * s +: 3]) + 2 * (latest - lateness[s]);
      rule_delay = rule_delay > 7 ? 7 : rule_delay;
      if (delay[s] != 32'(rule_delay))
        fail($sformatf("after the full slip DELAY%0d reads %0d, the alignment rule gives %0d for lags %0d %0d %0d %0d", s, delay[s],
                       rule_delay, lag[0], lag[1], lag[2], lag[3]));
    end
    $display("ALIGN after the full slip: averaged LEVEL %0.2f %0.2f %0.2f %0.2f, lags %0d %0d %0d %0d symbols, DELAY %0d %0d %0d %0d",
             level_mean[0], level_mean[1], level_mean[2], level_mean[3], lag[0], lag[1], lag[2], lag[3],
             delay[0], delay[1], delay[2], delay[3]);

    base = first_output_after($realtime - 1000.0 * core_period_ns);
    for (int s = 0; s < STREAMS; s++) begin
      find_symbol(s, base, -1, symbol[s], parity[s], match);
      if (match < 0.85)
        fail($sformatf("after the full slip stream %0d does not match the sent symbols (correlation %0.2f)", s, match));
    end
    for (int s = 1; s < STREAMS; s++) begin
      behind = expected_symbol_shift(s, 0) - (symbol[s] - symbol[0]);
      expected_behind = lag[s] - lag[0] + (int'(delay[s]) - int'(delay[0])) / 2;
      if (s == 3)
        $display("ALIGN after the full slip: stream 3 shows symbol %0d against %0d in stream 0, %0d symbols (%0.2f input samples) behind",
                 symbol[3], symbol[0], behind, behind * symbol_ns / sample_ns);
      if (parity[s] != parity[0])
        fail($sformatf("after the full slip stream %0d is off by half a symbol", s));
      else if (behind != expected_behind)
        fail($sformatf("after the full slip stream %0d is %0d symbols behind stream 0, expected %0d from its lag of %0d and DELAY %0d against %0d",
                       s, behind, expected_behind, lag[s] - lag[0], delay[s], delay[0]));
    end

    // recovery as software makes it: SLIP bit 7 asks for the converter reset of stream 3
    reg_read32(ADDR_SLIP, slip);
    if (slip !== 32'h80)
      fail($sformatf("SLIP %h before the recovery, expected the full slip of stream 3 alone", slip));
    @(negedge adc_clk[3]);
    adc_rst_n[3] = 1'b0;
    repeat (40)
      @(negedge core_clk);
    expect_zero[3] = 1'b1;
    @(negedge adc_clk[3]);
    adc_rst_n[3] = 1'b1;
    release_ns = $realtime;
    expect_zero[3] = 1'b0;
    reg_write32(ADDR_SLIP, 32'h80);
    check_slip(32'h0, "SLIP after clearing");
    wait_running(4'b1000, 4'b0111, release_ns, 2000.0, "converter 3 restart");
    check_levels(4'b1000, "converter 3 restart");
    wait_lock(4'hF, 4'b0111, release_ns, "after the full slip recovery", relocked_ns);
    wait_until(settled_from(relocked_ns, release_ns) + 2500.0 * core_period_ns, relocked_ns > 0.0 ? 4'hF : 4'b0111,
               "after the full slip recovery");
    report_alignment("after the full slip recovery");

    // the first window from which the streams stay within the timing bounds
    measure_recovery(release_ns, $realtime, "full slip", recovered_ns);
    if (recovered_ns > settled_from(relocked_ns, release_ns))
      fail($sformatf("after the full slip recovery the streams meet the timing bounds only %0.0f cycles after the converter reset, allowed %0.0f",
                     (recovered_ns - release_ns) / core_period_ns, (settled_from(relocked_ns, release_ns) - release_ns) / core_period_ns));
    check_timing(settled_from(relocked_ns, release_ns), $realtime, 4'hF, 1'b1, "after the full slip recovery");
    check_slip(32'h0, "after the full slip recovery");
  endtask

  task automatic run_align();
    real locked_ns;
    logic [31:0] delay;
    int gap;
    watchdog_ns = 2.5e6;
    cfg_period_ns = cfg_ns(8.0);
    symbol_ns = symbol_period(0.0);
    set_converters(15.0, -10.0, 25.0, 0.0);
    set_paths(0.1, 0.2, 125.0 / 56.0, 0.0);
    adc_release_ns[2] = adc_release_ns[0] + symbol_ns;
    if (!$value$plusargs("gap=%d", gap))
      gap = 3;
    make_symbols(32'hA11_6E0D);
    power_up();
    load_coefficients(0, COEFS);
    programmed_ns = $realtime;
    start_converters(3000.0);
    wait_running(4'hF, 4'h0, core_release_ns, LOCK_CYCLES, "align");

    // missing samples move stream 2 ahead of the others before lock
    valid_gap[2] = gap;
    wait_lock(4'hF, 4'h0, core_release_ns, "align", locked_ns);
    report_programming("align", locked_ns);
    wait_until(settled_from(locked_ns, core_release_ns) + 3000.0 * core_period_ns, locked_ns > 0.0 ? 4'hF : 4'h0, "align");
    report_alignment("align");
    for (int s = 0; s < STREAMS; s++) begin
      reg_read32(ADDR_DELAY + 12'(s), delay);
      if (delay > 32'd6 || delay[0] !== 1'b0)
        fail($sformatf("DELAY%0d is %0d, expected the base delay 0 plus two samples a symbol", s, delay));
    end
    check_timing(settled_from(locked_ns, core_release_ns), $realtime, 4'hF, 1'b1, "align");
    check_slip(32'h0, "align");
  endtask

  task automatic run_datapath();
    real gap_ns;
    real fast_ns;
    logic [31:0] slip;
    logic [31:0] level;
    int dropped [STREAMS];
    int first_after_gap [STREAMS];
    int judged [STREAMS];
    real restart_ns;
    watchdog_ns = 2.0e6;
    cfg_period_ns = cfg_ns(8.0);
    set_converters(60.0, 60.0, 60.0, 60.0);
    for (int s = 0; s < STREAMS; s++) begin
      adc_phase_ns[s] = bench_ns(0.7);
      adc_release_ns[s] = 0.0;
      source_state[s] = 32'h5A17_0001 + 32'h0101_9E37 * s;
    end

    // every phase has its own taps, so that the phase index, the window and the tap order
    // all show in the outputs
    $readmemh("tests/cases/phase_table.hex", coef_table);
    random_source = 1'b1;
    power_up();
    load_coefficients(0, COEFS);

    // every gain at zero and the alignment off before the first sample, so that the rate steps
    // and the strobe rate are the nominal ones
    for (int s = 0; s < STREAMS; s++)
      valid_gap[s] = 800;
    reference_enable = 1'b1;
    start_converters(3000.0);
    reg_write32(ADDR_KP_COMMON, 32'h0);
    reg_write32(ADDR_KI_COMMON, 32'h0);
    reg_write32(ADDR_KP_DIFF, 32'h0);
    reg_write32(ADDR_KI_DIFF, 32'h0);
    reg_write32(ADDR_K_FILL, 32'h0);
    reg_write32(ADDR_CONTROL, MANUAL_RECOVERY | 32'h0F);
    for (int s = 0; s < STREAMS; s++)
      expect_register(ADDR_DELAY + 12'(s), 32'h0, "datapath");
    if (delivered[0] != 0)
      fail($sformatf("%0d samples delivered before the loops were turned off", delivered[0]));
    wait_running(4'hF, 4'h0, core_release_ns, LOCK_CYCLES, "datapath");
    check_levels(4'hF, "datapath");
    wait_valid(DATAPATH_OUTPUTS);

    // converter 0 stops for 200 samples: empty slip and restart
    gap_ns = $realtime;
    valid_gap[0] = 200;
    slip = 32'h0;
    while (slip[0] !== 1'b1 && cycles_since(gap_ns) < 3000.0)
      reg_read32(ADDR_SLIP, slip);
    if (slip !== 32'h1)
      fail($sformatf("SLIP %h after converter 0 stopped, expected 00000001", slip));
    read_status(4'h0, "datapath empty slip");
    if (last_status[0] !== 1'b0)
      fail($sformatf("STATUS %h, stream 0 still running after its empty slip", last_status));
    wait_running(4'b0001, 4'h0, gap_ns, 4000.0, "datapath restart");
    check_levels(4'b0001, "datapath restart");
    reference_check_slip("datapath empty slip");
    reference_clear_slip(8'h01);
    check_slip(32'h0, "datapath restart");
    wait_valid(DATAPATH_OUTPUTS / 2);

    // converter 3 runs at 7.0 ns until its writer drops samples at full, then returns. The
    // reader keeps running, and the reference knows which samples were lost.
    fast_ns = $realtime;
    adc_period_ns[3] = bench_ns(7.0);
    level = 32'h0;
    while ((level < FULL_LEVEL || reference_dropped[3] == 0) && cycles_since(fast_ns) < LOCK_CYCLES)
      reference_check_level(3, "datapath full FIFO", level);
    if (level < FULL_LEVEL || reference_dropped[3] == 0)
      fail($sformatf("LEVEL3 reached %0d with converter 3 fast and %0d samples were dropped", level, reference_dropped[3]));
    wait_valid(500);
    adc_period_ns[3] = sample_ns / (1.0 + adc_ppm[3] * 1.0e-6);
    $display("FULL converter 3 fast for %0.0f cycles, %0d samples dropped", cycles_since(fast_ns), reference_dropped[3]);
    if (reference_slips !== 8'h80)
      fail($sformatf("the reference expects SLIP %h with converter 3 fast, not the full slip of stream 3 alone", reference_slips));
    reference_check_slip("datapath full slip");
    for (int read = 0; read < 8; read++)
      reference_check_level(3, "datapath after the full slip", level);
    reference_clear_slip(8'h80);
    check_slip(32'h0, "datapath after the full slip");
    wait_valid(DATAPATH_OUTPUTS / 2);

    // a converter reset restarts stream 3
    @(negedge adc_clk[3]);
    adc_rst_n[3] = 1'b0;
    pause(100.0);
    @(negedge adc_clk[3]);
    adc_rst_n[3] = 1'b1;
    gap_ns = $realtime;
    wait_running(4'b1000, 4'h0, gap_ns, 2000.0, "datapath converter reset");
    check_levels(4'b1000, "datapath converter reset");
    reference_check_slip("datapath converter reset");
    wait_valid(DATAPATH_OUTPUTS / 2);

    // Every converter stops for 200 samples, so that every reader has an empty slip and waits
    // with its read pointer still. core_clk stops 8 converter cycles after the gap, long before
    // a level reaches 128, and each writer fills its FIFO and drops the rest. The writer's view
    // of the read pointer then equals the reader's own, so the idle write port sits on the
    // oldest word, which must still be the first sample after the gap when the reader starts.
    for (int s = 0; s < STREAMS; s++) begin
      dropped[s] = reference_dropped[s];
      valid_gap[s] = 200;
    end
    wait (valid_gap[0] == 0);
    for (int s = 0; s < STREAMS; s++)
      first_after_gap[s] = delivered[s];
    repeat (8)
      @(posedge adc_clk[0]);
    @(negedge core_clk);
    if (reference_running !== 4'h0 || reference_slips !== 8'h0F)
      fail($sformatf("readers %b still run and SLIP is %h in the reference as core_clk stops, expected every empty slip",
                     reference_running, reference_slips));
    for (int s = 0; s < STREAMS; s++)
      judged[s] = reference_exact[s];
    core_hold_ns = bench_ns(CORE_HOLD_NS);
    pause(CORE_HOLD_NS);
    @(negedge core_clk);
    restart_ns = $realtime;
    for (int s = 0; s < STREAMS; s++) begin
      reference_check_level(s, "datapath after the stopped core_clk", level);
      $display("HOLD stream %0d: %0d samples dropped with core_clk stopped, LEVEL %0d", s, reference_dropped[s] - dropped[s], level);
      if (reference_dropped[s] == dropped[s])
        fail($sformatf("stream %0d dropped no sample while core_clk was stopped", s));
    end
    wait_running(4'hF, 4'h0, restart_ns, 200.0, "datapath after the stopped core_clk");
    if (reference_slips !== 8'hFF)
      fail($sformatf("the reference expects SLIP %h after the stopped core_clk, not the empty and full slips of every stream", reference_slips));
    reference_check_slip("datapath after the stopped core_clk");
    wait_valid(DATAPATH_OUTPUTS / 2);
    for (int s = 0; s < STREAMS; s++) begin
      if (reference_first_sample[s] != first_after_gap[s])
        fail($sformatf("stream %0d restarted with sample %0d, expected the first sample after its gap, %0d",
                       s, reference_first_sample[s], first_after_gap[s]));
      if (reference_exact[s] - judged[s] < DATAPATH_OUTPUTS / 2)
        fail($sformatf("stream %0d: only %0d outputs judged after the stopped core_clk", s, reference_exact[s] - judged[s]));
    end
    for (int s = 0; s < STREAMS; s++)
      reference_check_level(s, "datapath end", level);

    reference_enable = 1'b0;
    reference_finish();
    for (int s = 0; s < STREAMS; s++) begin
      $display("EXACT stream %0d: %0d outputs exact, %0d of them zero and %0d saturated, %0d before the delay line filled, %0d not judged, %0d samples dropped, last window ends at sample %0d of %0d",
               s, reference_exact[s], reference_zero[s], reference_saturated[s], reference_unfilled[s],
               reference_unjudged[s], reference_dropped[s], reference_newest[s], delivered[s]);
      if (reference_exact[s] - reference_zero[s] < 3 * DATAPATH_OUTPUTS)
        fail($sformatf("stream %0d: only %0d nonzero outputs judged", s, reference_exact[s] - reference_zero[s]));
      if (reference_unjudged[s] > 16 || reference_unfilled[s] > 10 * reference_fills[s])
        fail($sformatf("stream %0d: %0d outputs not judged, and %0d before the delay line filled in %0d starts",
                       s, reference_unjudged[s], reference_unfilled[s], reference_fills[s]));
    end

    // no lock on random samples
    check_unlocked(restart_ns, "datapath end");
  endtask

  // The lock average of every stream, rebuilt from eq_data at either parity since from_ns, must
  // never have stayed below the threshold for the 256 symbols that a lock needs. STATUS must then
  // show no stream locked.
  localparam int LOCK_SYMBOLS = 256;
  localparam int UNLOCKED_READS = 16;

  task automatic check_unlocked(input real from_ns, input string label);
    logic [31:0] threshold;
    int first;
    int longest;
    reg_read32(ADDR_LOCK_THRESHOLD, threshold);
    first = first_output_after(from_ns);
    for (int s = 0; s < STREAMS; s++) begin
      for (int parity = 0; parity < 2; parity++) begin
        quiet_symbols(s, first + parity, threshold, longest);
        $display("UNLOCKED %s: stream %0d at parity %0d, at most %0d symbols in a row with |a| >> 4 below %0d", label, s,
                 parity, longest, threshold);
        if (longest >= LOCK_SYMBOLS)
          fail($sformatf("%s: stream %0d may lock, %0d symbols in a row below the threshold", label, s, longest));
      end
    end
    for (int read = 0; read < UNLOCKED_READS; read++) begin
      read_status(4'h0, label);
      if (last_status[8:4] != 5'h0)
        fail($sformatf("%s: STATUS %h shows a lock on random samples", label, last_status));
    end
  endtask

  // the specification's detector and lock average, on every second output from first
  task automatic quiet_symbols(input int s, input int first, input logic [31:0] threshold, output int longest);
    longint error;
    longint average;
    longint level;
    int quiet;
    average = 0;
    quiet = 0;
    longest = 0;
    for (int n = first + 2; n < output_count; n += 2) begin
      error = (longint'(output_i[s][n - 1]) * (output_i[s][n] - output_i[s][n - 2])
               + longint'(output_q[s][n - 1]) * (output_q[s][n] - output_q[s][n - 2])) >>> 10;
      error = error > 32767 ? 32767 : error < -32768 ? -32768 : error;
      average += ((error <<< 4) - average) >>> 4;
      level = (average < 0 ? -average : average) >>> 4;
      quiet = level < threshold ? quiet + 1 : 0;
      longest = quiet > longest ? quiet : longest;
    end
  endtask

  // resets that end within the block's own holds
  task automatic run_short_resets();
    logic [31:0] data;
    int index [16];
    logic [11:0] value [16];
    int first;
    int second;
    real pulse_ns;
    watchdog_ns = 2.0e6;
    cfg_period_ns = cfg_ns(8.0);
    make_symbols(32'h5407_2E5E);
    set_converters(50.0, -70.0, 20.0, -90.0);
    set_paths(0.0, 0.1, 0.2, 0.3);
    power_up();
    for (int t = 0; t < 16; t++) begin
      index[t] = (t * 173 + 11) % COEFS;
      value[t] = 12'(t * 251 + 1933);
      reg_write32(ADDR_COEF + 12'(index[t]), coef_word(value[t]));
    end
    start_converters(3000.0);
    wait_running(4'hF, 4'h0, core_release_ns, LOCK_CYCLES, "short_resets");

    // converter 0 reset with no converter edge inside it
    @(posedge adc_clk[0]);
    pulse_ns = $realtime;
    pause(1.0);
    adc_rst_n[0] = 1'b0;
    pause(3.0);
    adc_rst_n[0] = 1'b1;
    $display("AIM short converter reset: from %0.3f to %0.3f converter periods after a rising edge",
             bench_ns(1.0) / adc_period_ns[0], ($realtime - pulse_ns) / adc_period_ns[0]);
    pulse_ns = $realtime;
    read_status(4'h0, "short converter reset");
    if (last_status[3:0] !== 4'b1110)
      fail($sformatf("STATUS %h after the short reset of converter 0, expected stream 0 alone stopped", last_status));
    wait_running(4'b0001, 4'h0, pulse_ns, 2000.0, "after the short converter reset");
    check_levels(4'b0001, "after the short converter reset");
    read_status(4'h0, "after the short converter reset");
    if (last_status[3:0] !== 4'hF)
      fail($sformatf("STATUS %h after the restart of stream 0", last_status));
    check_slip(32'h0, "after the short converter reset");

    // The next request reaches the core while the access that the cfg reset cut off is
    // still waiting for its coefficient cycle, and must not be answered by it.
    cfg_period_ns = cfg_ns(2.0);
    for (int trial = 0; trial < 24; trial++) begin
      first = trial % 16;
      second = (trial + 7) % 16;
      @(negedge cfg_clk);
      reg_start(1'b0, ADDR_COEF + 12'(index[first]), 32'h0);
      pause(5.0 + 1.7 * trial);
      aim_in_access($sformatf("cfg reset in a read at a 2 ns cfg_clk, trial %0d", trial));
      cfg_rst_n = 1'b0;
      reg_req = 1'b0;
      repeat (2)
        @(negedge cfg_clk);
      cfg_rst_n = 1'b1;
      aim_at_release($sformatf("cfg release at a 2 ns cfg_clk, trial %0d", trial));
      value[second] = value[second] ^ 12'h3C3;
      reg_start(1'b1, ADDR_COEF + 12'(index[second]), coef_word(value[second]));
      reg_finish(data);
      expect_register(ADDR_COEF + 12'(index[second]), coef_word(value[second]),
                      $sformatf("write after a cfg reset at a 2 ns cfg_clk (trial %0d)", trial));
    end
    cfg_period_ns = cfg_ns(8.0);
    for (int t = 0; t < 16; t++)
      expect_register(ADDR_COEF + 12'(index[t]), coef_word(value[t]), "coefficients after the short resets");
    check_slip(32'h0, "short_resets");

    // the acquiring fault on stream 3 from a power-up of its own, then stream 1 enabled again
    acquiring_fault(3, 1);
  endtask

  `include "asrc_tb_clamps.svh"
  `include "asrc_tb_faults.svh"

  initial begin
    if ($value$plusargs("period_ns=%f", core_period_ns))
      time_scale = core_period_ns / STANDARD_CORE_NS;
    if (!$value$plusargs("sample_period_ns=%f", sample_ns))
      sample_ns = bench_ns(8.0);
    void'($value$plusargs("cfg_period_ns=%f", cfg_default_ns));
    void'($value$plusargs("cfg_scale=%f", cfg_scale));
    nominal_symbol_ns = bench_ns(1000.0 / 56.0);
    if ($value$plusargs("adc_ppm=%s", adc_ppm_text)) begin
      for (int i = 0; i < adc_ppm_text.len(); i++)
        if (adc_ppm_text.getc(i) == "_")
          adc_ppm_text.putc(i, ",");
      if ($sscanf(adc_ppm_text, "%f,%f,%f,%f", adc_ppm_option[0], adc_ppm_option[1], adc_ppm_option[2], adc_ppm_option[3]) != 4)
        $fatal(1, "+adc_ppm=%s: four offsets in ppm, separated by commas or underscores", adc_ppm_text);
      adc_ppm_given = 1'b1;
    end
    if ($value$plusargs("symbol_ppm=%f", symbol_ppm_option))
      symbol_ppm_given = 1'b1;
    cfg_period_ns = cfg_ns(cfg_default_ns);
    clocks_set = 1'b1;
    $display("CLOCKS core_clk %0.4f ns, converters %0.4f ns, cfg_clk %0.4f ns, symbols %0.3f MBd, bench times x%0.6f",
             core_period_ns, sample_ns, cfg_period_ns, 1000.0 / nominal_symbol_ns, time_scale);

    core_release_ns = 0.0;
    signal_origin_ns = 0.0;
    for (int s = 0; s < STREAMS; s++) begin
      adc_started[s] = 1'b0;
      adc_period_ns[s] = sample_ns;
      adc_phase_ns[s] = bench_ns(0.7 + 2.3 * s);
      adc_release_ns[s] = bench_ns(30.0 * s);
      path_delay_ns[s] = 0.0;
      expect_zero[s] = 1'b0;
    end
    symbol_ns = symbol_period(0.0);
    if (adc_ppm_given)
      set_converters(0.0, 0.0, 0.0, 0.0);
    if (adc_ppm_given || symbol_ppm_given)
      $display("OFFSETS converters %0.3f, %0.3f, %0.3f, %0.3f ppm, symbols %0.3f ppm", adc_ppm[0], adc_ppm[1], adc_ppm[2],
               adc_ppm[3], 1.0e6 * (nominal_symbol_ns / symbol_ns - 1.0));
    $readmemh("tests/cases/coefficients.hex", coef_table);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("RUN %s", test_name);
    case (test_name)
      "workload": run_workload();
      "ppm": run_ppm();
      "reset_stream": run_reset_stream();
      "reset_core": run_reset_core();
      "handshake": run_handshake();
      "coefficients": run_coefficients();
      "slips": run_slips();
      "align": run_align();
      "datapath": run_datapath();
      "short_resets": run_short_resets();
      "clamps": run_clamps();
      "faults": run_faults();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    end_run();
  end

endmodule
