  // rate-step and strobe-rate clamps

  // the specification's constants, kept apart from the package so that a changed clamp shows
  localparam longint SPEC_RATE_NOMINAL = 64'sd3904515724;
  localparam longint SPEC_RATE_MIN = 64'sd3650722202;
  localparam longint SPEC_RATE_MAX = 64'sd4080218931;
  localparam longint SPEC_STROBE_NOMINAL = 64'sd3498446088;
  localparam longint SPEC_STROBE_SPAN = 64'sd3498446;
  localparam longint ACCUMULATOR_RANGE = 64'sd4294967296;

  localparam int PARITIES = 2;
  localparam int QUIET_CYCLES = 40;
  localparam int RAMP_LOW = 96;
  localparam int RAMP_HIGH = 2000;
  localparam int RAMP_STEP = 16;
  localparam int JUMP = 4096;
  localparam int PASS_LIMIT = 8;
  localparam real CLAMP_MARGIN = 1.25;
  localparam int LEVEL_TOLERANCE = 3;
  localparam int STROBE_CYCLES = 8000;
  localparam real FULL_SLIP = 240.0;
  localparam real PARITY_SEPARATION = 20000.0;

  // gains for the wind-up, mantissa and shift
  localparam logic [8:0] WIND_DIFF_GAIN = {5'd27, 4'd10};
  localparam logic [8:0] WIND_COMMON_GAIN = {5'd21, 4'd11};

  // loop model: detector, joint estimator and integrators, from eq_data
  bit loop_model = 1'b0;
  longint model_outputs = 0;
  int model_i [STREAMS][3];
  int model_q [STREAMS][3];
  logic [3:0] model_enable = 4'hF;
  logic [8:0] model_ki_diff = KI_DIFF_RESET;
  logic [8:0] model_ki_common = KI_COMMON_RESET;
  longint model_diff [PARITIES][STREAMS];
  longint model_common [PARITIES];
  real last_error_ns = 0.0;
  int fitted_parity = -1;

  function automatic longint timing_error(input int s);
    longint sum;
    sum = longint'(model_i[s][1]) * (model_i[s][0] - model_i[s][2])
          + longint'(model_q[s][1]) * (model_q[s][0] - model_q[s][2]);
    sum = sum >>> 10;
    if (sum > 32767)
      return 32767;
    if (sum < -32768)
      return -32768;
    return sum;
  endfunction

  function automatic longint integrate(input longint integrator, input longint error, input logic [8:0] gain);
    logic [63:0] sum;
    sum = integrator + ((error * longint'(gain[3:0])) <<< gain[8:4]);
    return longint'({{16{sum[47]}}, sum[47:0]});
  endfunction

  function automatic longint clamp_value(input longint value, input longint low, input longint high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic longint diff_term(input int p, input int s);
    return model_diff[p][s] >>> 16;
  endfunction

  function automatic longint common_term(input int p);
    return model_common[p] >>> 16;
  endfunction

  function automatic longint model_rate(input int p, input int s);
    return clamp_value(SPEC_RATE_NOMINAL - diff_term(p, s), SPEC_RATE_MIN, SPEC_RATE_MAX);
  endfunction

  function automatic longint model_strobe(input int p);
    return clamp_value(SPEC_STROBE_NOMINAL + common_term(p), SPEC_STROBE_NOMINAL - SPEC_STROBE_SPAN,
                       SPEC_STROBE_NOMINAL + SPEC_STROBE_SPAN);
  endfunction

  // Every output is tried as a symbol sample at either parity, since the ports do not show
  // which strobe carries the symbol flag. The parity is fitted later from the strobe rate.
  always @(negedge core_clk) begin
    if (loop_model && eq_valid === 1'b1) begin
      longint error [STREAMS];
      longint common;
      for (int s = 0; s < STREAMS; s++) begin
        model_i[s][2] = model_i[s][1];
        model_q[s][2] = model_q[s][1];
        model_i[s][1] = model_i[s][0];
        model_q[s][1] = model_q[s][0];
        model_i[s][0] = $isunknown(eq_data[s]) ? 0 : int'($signed(eq_data[s][23:12]));
        model_q[s][0] = $isunknown(eq_data[s]) ? 0 : int'($signed(eq_data[s][11:0]));
      end
      model_outputs++;
      for (int p = 0; p < PARITIES; p++) begin
        if (model_outputs % 2 == p) begin
          common = 0;
          for (int s = 0; s < STREAMS; s++) begin
            error[s] = timing_error(s);
            if (error[s] != 0)
              last_error_ns = $realtime;
            if (!model_enable[s])
              error[s] = 0;
            common += error[s];
          end
          for (int s = 0; s < STREAMS; s++)
            model_diff[p][s] = integrate(model_diff[p][s], 4 * error[s] - common, model_ki_diff);
          model_common[p] = integrate(model_common[p], common, model_ki_common);
        end
      end
    end
  end

  // A gain or enable changes only while every detector gives zero, so the symbol at which the
  // write takes effect does not matter.
  task automatic quiet_write(input logic [11:0] address, input logic [31:0] data, input string label);
    real start_ns;
    real error_ns;
    start_ns = $realtime;
    // compared at the standard clocks, where the tie at exactly QUIET_CYCLES falls the same way in every run
    while (standard_time($realtime) - standard_time(last_error_ns) < QUIET_CYCLES * STANDARD_CORE_NS) begin
      @(negedge core_clk);
      if (cycles_since(start_ns) > 20000.0) begin
        fail($sformatf("%s: the timing errors never settled to zero", label));
        return;
      end
    end
    error_ns = last_error_ns;
    reg_write32(address, data);
    case (address)
      ADDR_CONTROL: model_enable = data[3:0];
      ADDR_KI_DIFF: model_ki_diff = data[8:0];
      ADDR_KI_COMMON: model_ki_common = data[8:0];
      default: begin
      end
    endcase
    repeat (QUIET_CYCLES)
      @(negedge core_clk);
    if (last_error_ns != error_ns)
      fail($sformatf("%s: a timing error near the write to %h", label, address));
  endtask

  task automatic wait_outputs(input logic [3:0] mask, input int value, input string label);
    real start_ns;
    bit settled;
    start_ns = $realtime;
    do begin
      @(negedge core_clk);
      settled = 1'b1;
      for (int s = 0; s < STREAMS; s++)
        if (mask[s])
          for (int k = 0; k < 3; k++)
            if (model_i[s][k] != value || model_q[s][k] != value)
              settled = 1'b0;
      if (cycles_since(start_ns) > 5000.0) begin
        fail($sformatf("%s: outputs of streams %b never reached %0d (stream 3 at %0d)", label, mask, value, model_i[3][0]));
        return;
      end
    end while (!settled);
  endtask

  // ramp sources stop exactly at their end value
  bit ramp_hold [STREAMS] = '{0, 0, 0, 0};
  int ramp_end [STREAMS];

  for (genvar s = 0; s < STREAMS; s++) begin : ramp_stop
    always @(posedge adc_clk[s]) begin
      if (ramp_hold[s] && ((ramp_step[s] > 0 && ramp_value[s] >= ramp_end[s])
                           || (ramp_step[s] < 0 && ramp_value[s] <= ramp_end[s]))) begin
        ramp_value[s] = ramp_end[s];
        ramp_step[s] = 0;
      end
    end
  end

  function automatic bit ramps_running(input logic [3:0] mask);
    for (int s = 0; s < STREAMS; s++)
      if (mask[s] && ramp_step[s] != 0)
        return 1'b1;
    return 1'b0;
  endfunction

  // The error of a ramp telescopes: over a ramp and back the sum is near zero. Each pass
  // therefore runs with the detectors on and returns with them off.
  task automatic ramp_pass(input logic [3:0] mask, input int from_value, input int to_value, input int step,
                          input string label);
    quiet_write(ADDR_CONTROL, MANUAL_RECOVERY | 32'(4'hF & ~mask), label);
    for (int s = 0; s < STREAMS; s++) begin
      if (mask[s]) begin
        ramp_hold[s] = 1'b0;
        ramp_step[s] = 0;
        ramp_value[s] = from_value;
        source_mode[s] = SOURCE_RAMP;
      end
    end
    wait_outputs(mask, from_value, label);
    quiet_write(ADDR_CONTROL, MANUAL_RECOVERY | 32'h0F, label);
    for (int s = 0; s < STREAMS; s++) begin
      if (mask[s]) begin
        ramp_end[s] = to_value;
        ramp_hold[s] = 1'b1;
        ramp_step[s] = to_value > from_value ? step : -step;
      end
    end
    while (ramps_running(mask))
      @(negedge core_clk);
    wait_outputs(mask, to_value, label);
  endtask

  // the top of a shorter pass whose error sum is the given share of a full pass
  function automatic int partial_top(input real share);
    real top;
    int steps;
    top = $sqrt(RAMP_LOW * RAMP_LOW + share * (RAMP_HIGH * RAMP_HIGH - RAMP_LOW * RAMP_LOW));
    steps = $rtoi((top - RAMP_LOW) / RAMP_STEP + 0.5);
    if (steps < 1)
      steps = 1;
    return RAMP_LOW + steps * RAMP_STEP;
  endfunction

  function automatic longint least_of(input longint a, input longint b);
    return a < b ? a : b;
  endfunction

  function automatic longint most_of(input longint a, input longint b);
    return a > b ? a : b;
  endfunction

  // converters follow their frozen rate steps, so that the levels hold
  task automatic follow_rates(input logic [3:0] mask);
    for (int s = 0; s < STREAMS; s++)
      if (mask[s])
        adc_period_ns[s] = core_period_ns * real'(ACCUMULATOR_RANGE) / real'(model_rate(0, s));
  endtask

  longint frozen_rate [2][PARITIES][STREAMS];

  task automatic keep_rates(input int clamp);
    for (int p = 0; p < PARITIES; p++)
      for (int s = 0; s < STREAMS; s++)
        frozen_rate[clamp][p][s] = model_rate(p, s);
  endtask

  task automatic report_model(input string label);
    $display("MODEL %s at %0.0f ns", label, $realtime);
    for (int p = 0; p < PARITIES; p++)
      $display("MODEL %s: parity %0d, integral terms %0d %0d %0d %0d, common %0d, rate steps %0d %0d %0d %0d, strobe rate %0d",
               label, p, diff_term(p, 0), diff_term(p, 1), diff_term(p, 2), diff_term(p, 3), common_term(p),
               model_rate(p, 0), model_rate(p, 1), model_rate(p, 2), model_rate(p, 3), model_strobe(p));
  endtask

  // The strobes are checked against an accumulator adding a fixed rate from an unknown residue.
  // The start values consistent with every cycle's strobe or no strobe are kept as a few
  // intervals, each shorter than the gaps of the carry set so that it never splits. A rate off
  // by d drifts d*N in N cycles while the intervals shrink towards 2^32/N, which would find
  // about 2^32/N^2 (67 in 8,000 cycles). Near STROBE_NOMINAL the pattern almost repeats every
  // 275 cycles (112/137.5 = 224/275) and the intervals shrink more slowly. In 8,000 cycles at
  // the upper clamp a change of 1,024 is found either way, and upward changes from 256.
  localparam int PIECES = 8;
  localparam int CANDIDATES = 2;
  bit strobe_watch = 1'b0;
  bit strobe_seen = 1'b0;
  int strobe_candidates = 1;
  longint strobe_rate [CANDIDATES];
  longint strobe_shift [CANDIDATES];
  longint piece_low [CANDIDATES][PIECES];
  longint piece_high [CANDIDATES][PIECES];
  bit piece_alive [CANDIDATES][PIECES];
  int strobe_cycles = 0;
  int strobe_count = 0;
  int strobe_run = 0;
  int longest_run = 0;

  task automatic watch_strobes(input longint rate0, input longint rate1, input int candidates);
    strobe_rate[0] = rate0;
    strobe_rate[1] = rate1;
    strobe_candidates = candidates;
    strobe_seen = 1'b0;
    strobe_cycles = 0;
    strobe_count = 0;
    strobe_run = 0;
    longest_run = 0;
    @(negedge core_clk);
    strobe_watch = 1'b1;
  endtask

  function automatic bit strobe_consistent(input int c);
    for (int k = 0; k < PIECES; k++)
      if (piece_alive[c][k])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic longint strobe_spread(input int c);
    longint width;
    width = 0;
    for (int k = 0; k < PIECES; k++)
      if (piece_alive[c][k])
        width += piece_high[c][k] - piece_low[c][k] + 1;
    return width;
  endfunction

  always @(negedge core_clk) begin
    if (strobe_watch) begin
      bit strobe;
      strobe = eq_valid === 1'b1;
      if (strobe) begin
        strobe_run++;
        if (strobe_run > longest_run)
          longest_run = strobe_run;
      end else begin
        strobe_run = 0;
      end
      if (!strobe_seen) begin
        if (strobe) begin
          strobe_seen = 1'b1;
          for (int c = 0; c < strobe_candidates; c++) begin
            strobe_shift[c] = 0;
            for (int k = 0; k < PIECES; k++) begin
              piece_low[c][k] = strobe_rate[c] * k / PIECES;
              piece_high[c][k] = strobe_rate[c] * (k + 1) / PIECES - 1;
              piece_alive[c][k] = 1'b1;
            end
          end
        end
      end else begin
        strobe_cycles++;
        if (strobe)
          strobe_count++;
        for (int c = 0; c < strobe_candidates; c++) begin
          longint rate;
          rate = strobe_rate[c];
          strobe_shift[c] = (strobe_shift[c] + rate) % ACCUMULATOR_RANGE;
          for (int k = 0; k < PIECES; k++) begin
            if (piece_alive[c][k]) begin
              longint first;
              longint last;
              longint low;
              longint high;
              bit kept;
              first = (piece_low[c][k] + strobe_shift[c]) % ACCUMULATOR_RANGE;
              last = first + piece_high[c][k] - piece_low[c][k];
              kept = 1'b0;
              for (int lap = 0; lap < 2; lap++) begin
                low = strobe ? lap * ACCUMULATOR_RANGE : lap * ACCUMULATOR_RANGE + rate;
                high = strobe ? lap * ACCUMULATOR_RANGE + rate - 1 : (lap + 1) * ACCUMULATOR_RANGE - 1;
                low = most_of(low, first);
                high = least_of(high, last);
                if (!kept && low <= high) begin
                  piece_high[c][k] = piece_low[c][k] + (high - first);
                  piece_low[c][k] = piece_low[c][k] + (low - first);
                  kept = 1'b1;
                end
              end
              piece_alive[c][k] = kept;
            end
          end
        end
      end
    end
  end

  task automatic stop_strobes();
    @(negedge core_clk);
    strobe_watch = 1'b0;
  endtask

  task automatic report_strobes(input string label);
    $display("STROBE %s: %0d strobes in %0d cycles, rate %0d %s, start values left %0d, longest run %0d",
             label, strobe_count, strobe_cycles, strobe_rate[0], strobe_consistent(0) ? "consistent" : "inconsistent",
             strobe_spread(0), longest_run);
  endtask

  // stream 3 restarts, so that its reader starts again at 128
  task automatic restart_stream(input int s);
    @(negedge adc_clk[s]);
    adc_rst_n[s] = 1'b0;
    repeat (3)
      @(negedge adc_clk[s]);
    adc_rst_n[s] = 1'b1;
  endtask

  function automatic real consumed_per_ns(input longint rate);
    return real'(rate) / real'(ACCUMULATOR_RANGE) / core_period_ns;
  endfunction

  // run state
  longint full_change = 0;
  longint clamped_outputs = 0;
  longint exact_at_clamps = 0;
  longint window_outputs;
  int window_exact;

  task automatic open_window();
    window_outputs = valid_count;
    window_exact = reference_exact[3];
  endtask

  task automatic close_window();
    clamped_outputs += valid_count - window_outputs;
    exact_at_clamps += reference_exact[3] - window_exact;
  endtask

  function automatic bit rate_passed(input bit upper, input longint target);
    if (upper)
      return most_of(diff_term(0, 3), diff_term(1, 3)) <= target;
    return least_of(diff_term(0, 3), diff_term(1, 3)) >= target;
  endfunction

  // converter 3 alone carries ramps, so d3 = 3 * e3 and the others take -e3
  task automatic wind_rate(input bit upper);
    string label;
    longint target;
    longint start_term;
    int passes;
    int from_value;
    int to_value;
    label = upper ? "upper rate wind-up" : "lower rate wind-up";
    from_value = upper ? RAMP_HIGH : RAMP_LOW;
    to_value = upper ? RAMP_LOW : RAMP_HIGH;
    ramp_hold[3] = 1'b0;
    ramp_step[3] = 0;
    ramp_value[3] = from_value;
    source_mode[3] = SOURCE_RAMP;
    wait_outputs(4'b1000, from_value, label);
    for (int s = 0; s < STREAMS; s++)
      reference_rate_known[s] = 1'b0;
    quiet_write(ADDR_KI_DIFF, 32'(WIND_DIFF_GAIN), label);
    if (upper)
      target = -$rtoi(CLAMP_MARGIN * real'(SPEC_RATE_MAX - SPEC_RATE_NOMINAL));
    else
      target = $rtoi(CLAMP_MARGIN * real'(SPEC_RATE_NOMINAL - SPEC_RATE_MIN));
    passes = 0;
    while (!rate_passed(upper, target) && passes < PASS_LIMIT) begin
      start_term = diff_term(0, 3);
      ramp_pass(4'b1000, from_value, to_value, RAMP_STEP, label);
      full_change = diff_term(0, 3) - start_term;
      if (full_change < 0)
        full_change = -full_change;
      passes++;
      follow_rates(4'hF);
    end
    quiet_write(ADDR_KI_DIFF, 32'h0, label);
    report_model(label);
    keep_rates(upper ? 0 : 1);
    for (int p = 0; p < PARITIES; p++) begin
      if (upper && SPEC_RATE_NOMINAL - diff_term(p, 3) <= SPEC_RATE_MAX)
        fail($sformatf("%s: stream 3 asks for %0d at parity %0d, not above RATE_MAX after %0d passes",
                       label, SPEC_RATE_NOMINAL - diff_term(p, 3), p, passes));
      if (!upper && SPEC_RATE_NOMINAL - diff_term(p, 3) >= SPEC_RATE_MIN)
        fail($sformatf("%s: stream 3 asks for %0d at parity %0d, not below RATE_MIN after %0d passes",
                       label, SPEC_RATE_NOMINAL - diff_term(p, 3), p, passes));
    end
    $display("CLAMP %s: stream 3 asks for %0d or %0d after %0d passes, the clamp allows %0d", label,
             SPEC_RATE_NOMINAL - diff_term(0, 3), SPEC_RATE_NOMINAL - diff_term(1, 3), passes,
             upper ? SPEC_RATE_MAX : SPEC_RATE_MIN);
    follow_rates(4'b0111);
    check_slip(32'h0, label);
  endtask

  // converter 3 faster than RATE_MAX consumes: the FIFO fills along the clamp's line
  task automatic check_full_slip();
    logic [31:0] level;
    logic [31:0] slip;
    real event_ns;
    real anchor_ns;
    real read_ns;
    real slope;
    real predicted;
    real worst_residual;
    int anchor_level;
    int slip_level;
    int peak_level;
    source_mode[3] = SOURCE_RANDOM;
    adc_period_ns[3] = bench_ns(7.0);
    reference_rate_step[3] = 32'(SPEC_RATE_MAX);
    reference_rate_known[3] = 1'b1;
    restart_stream(3);
    event_ns = $realtime;
    open_window();
    wait_running(4'b1000, 4'h0, event_ns, 2000.0, "upper rate clamp");
    slope = 1.0 / adc_period_ns[3] - consumed_per_ns(SPEC_RATE_MAX);
    read_ns = $realtime;
    reference_check_level(3, "upper rate clamp", level);
    anchor_ns = (read_ns + $realtime) / 2.0;
    anchor_level = level;
    worst_residual = 0.0;
    slip_level = -1;
    peak_level = 0;
    while (cycles_since(event_ns) < 6000.0) begin
      read_ns = $realtime;
      reference_check_level(3, "upper rate clamp", level);
      predicted = anchor_level + slope * ((read_ns + $realtime) / 2.0 - anchor_ns);
      if (level > peak_level)
        peak_level = level;
      if (predicted < FULL_SLIP) begin
        if (magnitude(real'(level) - predicted) > worst_residual)
          worst_residual = magnitude(real'(level) - predicted);
        if (magnitude(real'(level) - predicted) > LEVEL_TOLERANCE)
          fail($sformatf("upper rate clamp: LEVEL3 reads %0d, %0.1f expected at RATE_MAX", level, predicted));
      end
      if (level >= FIFO_DEPTH)
        fail($sformatf("upper rate clamp: LEVEL3 reads %0d while the reader runs", level));
      reg_read32(ADDR_SLIP, slip);
      if (slip !== 32'h0 && slip_level < 0) begin
        slip_level = level;
        if (slip !== 32'h80)
          fail($sformatf("upper rate clamp: SLIP %h, expected the full slip of stream 3 alone", slip));
        if (predicted < FULL_SLIP - 2.0)
          fail($sformatf("upper rate clamp: full slip at LEVEL3 %0d, %0.1f expected", level, predicted));
      end
      if (slip === 32'h0 && level >= FULL_SLIP + 2)
        fail($sformatf("upper rate clamp: no full slip at LEVEL3 %0d", level));
      if (slip_level >= 0 && predicted > FULL_SLIP + bench_ns(9000.0) * slope)
        break;
    end
    read_status(4'h0, "upper rate clamp");
    if (last_status[3:0] !== 4'hF)
      fail($sformatf("upper rate clamp: STATUS %h, every reader must keep running", last_status));
    check_slip(32'h80, "upper rate clamp");
    close_window();
    $display("CLAMP upper rate clamp: LEVEL3 within %0.1f of the RATE_MAX line, full slip seen at %0d, peak %0d",
             worst_residual, slip_level, peak_level);
    if (slip_level < 0)
      fail("upper rate clamp: no full slip");
    reference_clear_slip(8'h80);

    // back to 128 for the next wind-up
    follow_rates(4'b1000);
    restart_stream(3);
    wait_running(4'b1000, 4'h0, $realtime, 2000.0, "upper rate clamp");
  endtask

  // converter 3 slower than RATE_MIN consumes: the FIFO drains, slips empty and restarts
  task automatic check_empty_slips();
    logic [31:0] level;
    real event_ns;
    real anchor_ns;
    real read_ns;
    real slope;
    real predicted;
    real worst_residual;
    int anchor_level;
    int slips;
    source_mode[3] = SOURCE_RANDOM;
    adc_period_ns[3] = bench_ns(9.0);
    reference_rate_step[3] = 32'(SPEC_RATE_MIN);
    reference_rate_known[3] = 1'b1;
    restart_stream(3);
    open_window();
    slope = 1.0 / adc_period_ns[3] - consumed_per_ns(SPEC_RATE_MIN);
    worst_residual = 0.0;
    predicted = 0.0;
    for (slips = 0; slips < 2; slips++) begin
      event_ns = $realtime;
      wait_running(4'b1000, 4'h0, event_ns, 2000.0, "lower rate clamp");
      check_levels(4'b1000, "lower rate clamp");
      read_ns = $realtime;
      reference_check_level(3, "lower rate clamp", level);
      anchor_ns = (read_ns + $realtime) / 2.0;
      anchor_level = level;
      do begin
        read_ns = $realtime;
        reference_check_level(3, "lower rate clamp", level);
        predicted = anchor_level + slope * ((read_ns + $realtime) / 2.0 - anchor_ns);
        read_status(4'h0, "lower rate clamp");
        if (last_status[3] === 1'b1) begin
          if (magnitude(real'(level) - predicted) > worst_residual)
            worst_residual = magnitude(real'(level) - predicted);
          if (magnitude(real'(level) - predicted) > LEVEL_TOLERANCE)
            fail($sformatf("lower rate clamp: LEVEL3 reads %0d, %0.1f expected at RATE_MIN", level, predicted));
        end
        if (last_status[2:0] !== 3'b111)
          fail($sformatf("lower rate clamp: STATUS %h, streams 0 to 2 must keep running", last_status));
      end while (last_status[3] === 1'b1 && cycles_since(event_ns) < 8000.0);
      if (last_status[3] === 1'b1) begin
        fail("lower rate clamp: no empty slip");
        break;
      end
      if (predicted > LEVEL_TOLERANCE + 1.0)
        fail($sformatf("lower rate clamp: empty slip while %0.1f words were expected", predicted));
      check_slip(32'h08, "lower rate clamp");
      reference_clear_slip(8'h08);
    end
    wait_running(4'b1000, 4'h0, $realtime, 2000.0, "lower rate clamp");
    repeat (300)
      @(negedge core_clk);
    close_window();
    $display("CLAMP lower rate clamp: LEVEL3 within %0.1f of the RATE_MIN line, %0d empty slips", worst_residual, slips);
  endtask

  // stream 3 back near zero, the last pass shortened to land there
  task automatic unwind_rate();
    int passes;
    ramp_hold[3] = 1'b0;
    ramp_step[3] = 0;
    ramp_value[3] = RAMP_HIGH;
    source_mode[3] = SOURCE_RAMP;
    follow_rates(4'b1000);
    wait_outputs(4'b1000, RAMP_HIGH, "rate unwind");
    quiet_write(ADDR_KI_DIFF, 32'(WIND_DIFF_GAIN), "rate unwind");
    passes = 0;
    while (diff_term(0, 3) > 0 && passes < PASS_LIMIT) begin
      if (diff_term(0, 3) >= full_change)
        ramp_pass(4'b1000, RAMP_HIGH, RAMP_LOW, RAMP_STEP, "rate unwind");
      else
        ramp_pass(4'b1000, partial_top(real'(diff_term(0, 3)) / real'(full_change)), RAMP_LOW, RAMP_STEP, "rate unwind");
      passes++;
      follow_rates(4'hF);
    end
    quiet_write(ADDR_KI_DIFF, 32'h0, "rate unwind");
    report_model("rate unwind");
  endtask

  function automatic bit strobe_passed(input bit upper, input longint target);
    if (upper)
      return least_of(common_term(0), common_term(1)) >= target;
    return most_of(common_term(0), common_term(1)) <= target;
  endfunction

  // the same ramps on all four, so that only the common loop moves
  task automatic wind_strobe(input bit upper);
    string label;
    longint target;
    longint start_term;
    int passes;
    int from_value;
    int to_value;
    label = upper ? "upper strobe wind-up" : "lower strobe wind-up";
    from_value = upper ? RAMP_LOW : RAMP_HIGH;
    to_value = upper ? RAMP_HIGH : RAMP_LOW;
    for (int s = 0; s < STREAMS; s++) begin
      ramp_hold[s] = 1'b0;
      ramp_step[s] = 0;
      ramp_value[s] = from_value;
      source_mode[s] = SOURCE_RAMP;
    end
    wait_outputs(4'hF, from_value, label);
    quiet_write(ADDR_KI_COMMON, 32'(WIND_COMMON_GAIN), label);
    target = $rtoi(CLAMP_MARGIN * real'(SPEC_STROBE_SPAN));
    if (!upper)
      target = -target;
    passes = 0;
    while (!strobe_passed(upper, target) && passes < PASS_LIMIT) begin
      start_term = common_term(0);
      ramp_pass(4'hF, from_value, to_value, RAMP_STEP, label);
      full_change = common_term(0) - start_term;
      if (full_change < 0)
        full_change = -full_change;
      passes++;
    end
    quiet_write(ADDR_KI_COMMON, 32'h0, label);
    report_model(label);
    $display("CLAMP %s: the common loop asks for %0d or %0d after %0d passes, the clamp allows %0d", label,
             SPEC_STROBE_NOMINAL + common_term(0), SPEC_STROBE_NOMINAL + common_term(1), passes,
             upper ? SPEC_STROBE_NOMINAL + SPEC_STROBE_SPAN : SPEC_STROBE_NOMINAL - SPEC_STROBE_SPAN);
    for (int p = 0; p < PARITIES; p++)
      if (upper ? common_term(p) <= SPEC_STROBE_SPAN : common_term(p) >= -SPEC_STROBE_SPAN)
        fail($sformatf("%s: common integral term %0d at parity %0d lies within the span", label, common_term(p), p));
  endtask

  // The coefficient latency bound rests on at most five strobes in a row at the upper clamp.
  task automatic check_upper_strobe();
    check_latency = 1'b1;
    watch_strobes(SPEC_STROBE_NOMINAL + SPEC_STROBE_SPAN, 0, 1);
    load_coefficients(0, 32);
    verify_coefficients(2, 0, 32, 1);
    reg_write32(ADDR_COEF_SELECT, 32'h0);
    while (strobe_cycles < STROBE_CYCLES)
      @(negedge core_clk);
    stop_strobes();
    check_latency = 1'b0;
    report_strobes("upper strobe clamp");
    $display("LATENCY clamps: %0d accesses, worst %0.1f ns, bound %0.1f ns", latency_accesses, worst_latency_ns, latency_bound_ns());
    if (!strobe_consistent(0))
      fail($sformatf("upper strobe clamp: the strobes of %0d cycles fit no accumulator adding STROBE_NOMINAL + STROBE_SPAN",
                     strobe_cycles));
    if (longest_run > 5)
      fail($sformatf("upper strobe clamp: %0d strobes in a row", longest_run));
  endtask

  task automatic check_lower_strobe();
    watch_strobes(SPEC_STROBE_NOMINAL - SPEC_STROBE_SPAN, 0, 1);
    while (strobe_cycles < STROBE_CYCLES / 2)
      @(negedge core_clk);
    stop_strobes();
    report_strobes("lower strobe clamp");
    if (!strobe_consistent(0))
      fail($sformatf("lower strobe clamp: the strobes of %0d cycles fit no accumulator adding STROBE_NOMINAL - STROBE_SPAN",
                     strobe_cycles));
  endtask

  // Back inside the span, then steps whose error sums depend strongly on the symbol parity,
  // until the two parities ask for clearly different strobe rates. The strobe rate that
  // follows then shows which parity the detectors use.
  task automatic fit_parity();
    longint target;
    int passes;
    for (int s = 0; s < STREAMS; s++) begin
      ramp_hold[s] = 1'b0;
      ramp_step[s] = 0;
      ramp_value[s] = RAMP_LOW;
    end
    wait_outputs(4'hF, RAMP_LOW, "strobe unwind");
    quiet_write(ADDR_KI_COMMON, 32'(WIND_COMMON_GAIN), "strobe unwind");
    target = SPEC_STROBE_SPAN / 4;
    passes = 0;
    while (common_term(0) < target && passes < PASS_LIMIT) begin
      if (target - common_term(0) >= full_change)
        ramp_pass(4'hF, RAMP_LOW, RAMP_HIGH, RAMP_STEP, "strobe unwind");
      else
        ramp_pass(4'hF, RAMP_LOW, partial_top(real'(target - common_term(0)) / real'(full_change)), RAMP_STEP,
                  "strobe unwind");
      passes++;
    end
    passes = 0;
    do begin
      if (common_term(0) < target)
        ramp_pass(4'hF, RAMP_LOW, partial_top(0.1), JUMP, "strobe unwind");
      else
        ramp_pass(4'hF, partial_top(0.1), RAMP_LOW, JUMP, "strobe unwind");
      passes++;
    end while (magnitude(real'(model_strobe(0) - model_strobe(1))) < PARITY_SEPARATION && passes < PASS_LIMIT);
    quiet_write(ADDR_KI_COMMON, 32'h0, "strobe unwind");
    report_model("strobe unwind");
    watch_strobes(model_strobe(0), model_strobe(1), 2);
    while (strobe_cycles < STROBE_CYCLES / 2)
      @(negedge core_clk);
    stop_strobes();
    $display("STROBE unwound: %0d strobes in %0d cycles, parity 0 rate %0d %s, parity 1 rate %0d %s",
             strobe_count, strobe_cycles, strobe_rate[0], strobe_consistent(0) ? "consistent" : "inconsistent",
             strobe_rate[1], strobe_consistent(1) ? "consistent" : "inconsistent");
    if (strobe_consistent(0) && !strobe_consistent(1))
      fitted_parity = 0;
    else if (strobe_consistent(1) && !strobe_consistent(0))
      fitted_parity = 1;
    if (fitted_parity < 0) begin
      fail("strobe unwind: the strobe rate fits neither or both symbol parities of the loop model");
      return;
    end
    for (int c = 0; c < 2; c++)
      $display("CLAMP %s rate clamp: rate steps %0d %0d %0d %0d at symbol parity %0d", c == 0 ? "upper" : "lower",
               frozen_rate[c][fitted_parity][0], frozen_rate[c][fitted_parity][1], frozen_rate[c][fitted_parity][2],
               frozen_rate[c][fitted_parity][3], fitted_parity);
  endtask

  // loops closed, symbols on all four, converters in range and restarted
  task automatic relock();
    real event_ns;
    real locked_ns;
    quiet_write(ADDR_KP_COMMON, 32'(KP_COMMON_RESET), "relock");
    quiet_write(ADDR_KI_COMMON, 32'(KI_COMMON_RESET), "relock");
    quiet_write(ADDR_KP_DIFF, 32'(KP_DIFF_RESET), "relock");
    quiet_write(ADDR_KI_DIFF, 32'(KI_DIFF_RESET), "relock");
    quiet_write(ADDR_K_FILL, 32'(K_FILL_RESET), "relock");
    reg_write32(ADDR_CONTROL, MANUAL_RECOVERY | 32'h1F);
    loop_model = 1'b0;
    set_converters(3.0, -4.0, 6.0, 5.0);
    set_paths(0.0, 0.1, 0.2, 0.3);
    for (int s = 0; s < STREAMS; s++) begin
      source_mode[s] = SOURCE_SYMBOLS;
      adc_rst_n[s] = 1'b0;
    end
    pause(500.0);
    for (int s = 0; s < STREAMS; s++) begin
      @(negedge adc_clk[s]);
      adc_rst_n[s] = 1'b1;
    end
    event_ns = $realtime;
    wait_running(4'hF, 4'h0, event_ns, 2000.0, "relock");
    check_levels(4'hF, "relock");
    wait_lock(4'hF, 4'h0, event_ns, "relock", locked_ns);
    wait_until(settled_from(locked_ns, event_ns) + 2500.0 * core_period_ns, locked_ns > 0.0 ? 4'hF : 4'h0, "relock");
    check_timing(settled_from(locked_ns, event_ns), $realtime, 4'hF, 1'b1, "relock");
    check_slip(32'h0, "relock");
  endtask

  task automatic run_clamps();
    longint first_output;
    watchdog_ns = 3.0e6;
    cfg_period_ns = cfg_ns(8.0);
    make_symbols(32'hC1A3_5000);
    set_converters(0.0, 0.0, 0.0, 0.0);
    set_paths(0.0, 0.0, 0.0, 0.0);
    for (int s = 0; s < STREAMS; s++) begin
      adc_phase_ns[s] = bench_ns(0.7);
      adc_release_ns[s] = 0.0;
      source_mode[s] = SOURCE_RANDOM;
      source_state[s] = 32'h7C1A_0001 + 32'h0101_9E37 * s;
      for (int k = 0; k < 3; k++) begin
        model_i[s][k] = 0;
        model_q[s][k] = 0;
      end
      for (int p = 0; p < PARITIES; p++)
        model_diff[p][s] = 0;
    end
    for (int p = 0; p < PARITIES; p++)
      model_common[p] = 0;
    power_up();
    load_coefficients(0, COEFS);

    // loops open and alignment off before the first sample
    for (int s = 0; s < STREAMS; s++)
      valid_gap[s] = 800;
    loop_model = 1'b1;
    record_deliveries = 1'b1;
    reference_enable = 1'b1;
    start_converters(3000.0);
    quiet_write(ADDR_KP_COMMON, 32'h0, "clamps");
    quiet_write(ADDR_KI_COMMON, 32'h0, "clamps");
    quiet_write(ADDR_KP_DIFF, 32'h0, "clamps");
    quiet_write(ADDR_KI_DIFF, 32'h0, "clamps");
    quiet_write(ADDR_K_FILL, 32'h0, "clamps");
    quiet_write(ADDR_CONTROL, MANUAL_RECOVERY | 32'h0F, "clamps");
    if (delivered[0] != 0)
      fail($sformatf("%0d samples delivered before the loops were opened", delivered[0]));
    wait_running(4'hF, 4'h0, core_release_ns, LOCK_CYCLES, "clamps");
    check_levels(4'hF, "clamps");

    // random samples first, which the reference judges to the bit
    first_output = valid_count;
    while (valid_count < first_output + 400)
      @(negedge core_clk);
    for (int s = 0; s < STREAMS; s++)
      source_mode[s] = SOURCE_ZERO;
    wait_outputs(4'hF, 0, "clamps");

    // rate-step clamps, judged exactly by the reference
    wind_rate(1'b1);
    check_full_slip();
    wind_rate(1'b0);
    check_empty_slips();

    // The strobe rate moves from here on, and the record of delivered samples would overflow,
    // so the reference stops.
    reference_enable = 1'b0;
    record_deliveries = 1'b0;
    reference_finish();
    $display("EXACT stream 3 at the rate-step clamps: %0d of %0d outputs exact; in the whole run %0d zero, %0d saturated, %0d before the delay line filled, %0d unjudged, %0d samples dropped",
             exact_at_clamps, clamped_outputs, reference_zero[3], reference_saturated[3], reference_unfilled[3],
             reference_unjudged[3], reference_dropped[3]);
    if (exact_at_clamps < clamped_outputs * 98 / 100)
      fail($sformatf("rate-step clamps: only %0d of %0d outputs of stream 3 judged exact", exact_at_clamps, clamped_outputs));
    unwind_rate();
    follow_rates(4'hF);

    // strobe-rate clamps
    wind_strobe(1'b1);
    check_upper_strobe();
    wind_strobe(1'b0);
    check_lower_strobe();
    fit_parity();

    relock();
  endtask
