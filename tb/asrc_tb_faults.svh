  // converter faults under the recovery rule

  localparam real FAULT_STEP = 0.02;
  localparam int FAULT_CYCLES = 8000;
  // a converter 2% off or stopped is out of use within this many cycles (specification,
  // section Lock)
  localparam int DETECT_CYCLES = 512;
  localparam int RELOCK_CYCLES = 20000;
  localparam int RELOCK_FAULT_CYCLES = 10000;
  localparam int RELOCK_WATCH_CYCLES = 30000;
  localparam int ACQUIRE_CYCLES = 4096;
  localparam int ALL_STOP_CYCLES = 2000;
  localparam int RESTART_CYCLES = 20000;
  localparam int JUDGED_CYCLES = 2500;
  localparam int SLIP_POLLS = 16;
  localparam int GAP_SAMPLES = 200;

  typedef enum int {FAULT_FAST, FAULT_SLOW, FAULT_STOP, FAULT_GAP, FAULT_BEYOND} fault_kind_t;
  typedef enum int {MISS_UNLOCKED, MISS_OUT_OF_USE, MISS_IN_USE, MISS_SLIP, MISSES} miss_t;

  // streams from the start of their fault to their relock, and those seen out of use since
  logic [3:0] under_fault = 4'h0;
  logic [3:0] shown_out = 4'h0;
  logic [3:0] ever_faulted = 4'h0;
  int misses [MISSES][STREAMS];
  real first_miss_ns [MISSES][STREAMS];
  int fault_polls = 0;
  real locked_since_ns [STREAMS] = '{-1.0, -1.0, -1.0, -1.0};
  real others_window_spread = 0.0;
  real others_output_spread = 0.0;
  string relock_list = "";
  string bounds_list = "";
  real aligned_window_spread = 0.0;
  real aligned_output_spread = 0.0;

  // A run may watch past the relock bound, so that a late relock still gives its figure.
  int relock_watch_cycles = RELOCK_CYCLES;

  function automatic string miss_text(input miss_t kind, input int s);
    string state;
    state = ever_faulted[s] ? "after its relock" : "with no fault on it";
    case (kind)
      MISS_UNLOCKED: return $sformatf("stream %0d is out of lock %s", s, state);
      MISS_OUT_OF_USE: return $sformatf("stream %0d is out of use %s", s, state);
      MISS_IN_USE: return $sformatf("stream %0d is in use again before it has locked", s);
      default: return $sformatf("SLIP shows a slip of stream %0d, which had no fault", s);
    endcase
  endfunction

  // the first miss of a kind fails at once, and the count follows at the end of the run
  task automatic count_miss(input miss_t kind, input int s, input logic [31:0] value, input string label);
    misses[kind][s]++;
    if (misses[kind][s] == 1) begin
      first_miss_ns[kind][s] = $realtime;
      fail($sformatf("%s: %s (%s %h)", label, miss_text(kind, s), kind == MISS_SLIP ? "SLIP" : "STATUS", value));
    end
  endtask

  task automatic report_misses();
    for (int kind = 0; kind < MISSES; kind++)
      for (int s = 0; s < STREAMS; s++)
        if (misses[kind][s] > 1)
          fail($sformatf("%s in %0d of %0d reads from %0.0f ns", miss_text(miss_t'(kind), s), misses[kind][s],
                         fault_polls, first_miss_ns[kind][s]));
  endtask

  // one STATUS read, and SLIP every few reads
  task automatic fault_poll(input string label);
    logic [31:0] slip;
    read_status(4'h0, label);
    for (int s = 0; s < STREAMS; s++) begin
      if (!under_fault[s]) begin
        if (last_status[4 + s] !== 1'b1)
          count_miss(MISS_UNLOCKED, s, last_status, label);
        if (last_status[9 + s] !== 1'b1)
          count_miss(MISS_OUT_OF_USE, s, last_status, label);
      end else if (last_status[9 + s] !== 1'b1) begin
        shown_out[s] = 1'b1;
      end else if (shown_out[s] && last_status[4 + s] !== 1'b1) begin
        count_miss(MISS_IN_USE, s, last_status, label);
      end
    end
    fault_polls++;
    for (int s = 0; s < STREAMS; s++)
      if (last_status[4 + s] !== 1'b1)
        locked_since_ns[s] = -1.0;
      else if (locked_since_ns[s] < 0.0)
        locked_since_ns[s] = $realtime;
    if (fault_polls % SLIP_POLLS == 0) begin
      reg_read32(ADDR_SLIP, slip);
      for (int s = 0; s < STREAMS; s++)
        if (!ever_faulted[s] && (slip[s] || slip[4 + s]))
          count_miss(MISS_SLIP, s, slip, label);
    end
  endtask

  task automatic fault_watch(input real until_ns, input string label);
    while ($realtime < until_ns - bench_ns(200.0))
      fault_poll(label);
    if ($realtime < until_ns)
      delay_until(until_ns);
  endtask

  function automatic string fault_name(input fault_kind_t kind);
    case (kind)
      FAULT_FAST: return "+2%";
      FAULT_SLOW: return "-2%";
      FAULT_STOP: return "stopped clock";
      FAULT_GAP: return "missing samples";
      default: return $sformatf("%0.1f ns period", bench_ns(7.0));
    endcase
  endfunction

  function automatic string add_figure(input string list, input string figure);
    return list == "" ? figure : {list, ", ", figure};
  endfunction

  // One fault on stream s from start_ns, and the stream's return to the others. The window
  // judged after the relock ends at until_ns, or JUDGED_CYCLES after the settling time.
  task automatic run_fault(input int s, input fault_kind_t kind, input real start_ns, input real end_ns,
                           input real until_ns, input real settled_ns, output real done_ns);
    string label;
    real return_ns;
    real out_ns;
    real relocked_ns;
    real judged_ns;
    real judged_end_ns;
    real recovered_ns;
    int relapses;
    bit late;
    logic [3:0] others;
    logic [31:0] slip;
    label = $sformatf("%s on stream %0d", fault_name(kind), s);
    others = 4'hF & ~(4'b1 << s);
    fault_watch(start_ns, label);

    // the fault
    under_fault[s] = 1'b1;
    shown_out[s] = 1'b0;
    ever_faulted[s] = 1'b1;
    out_ns = -1.0;
    case (kind)
      FAULT_FAST: adc_period_ns[s] = sample_ns / (1.0 + FAULT_STEP);
      FAULT_SLOW: adc_period_ns[s] = sample_ns / (1.0 - FAULT_STEP);
      FAULT_STOP: adc_hold_ns[s] = end_ns - start_ns;
      FAULT_GAP: valid_gap[s] = GAP_SAMPLES;
      default: adc_period_ns[s] = bench_ns(7.0);
    endcase
    if (kind == FAULT_GAP) begin
      while (valid_gap[s] > 0) begin
        fault_poll(label);
        if (shown_out[s] && out_ns < 0.0)
          out_ns = $realtime;
      end
    end else begin
      while ($realtime < end_ns - bench_ns(200.0)) begin
        fault_poll(label);
        if (shown_out[s] && out_ns < 0.0)
          out_ns = $realtime;
      end
      if ($realtime < end_ns)
        delay_until(end_ns);
    end

    // back within its range: the converter's own ppm, or its clock running again
    if (kind != FAULT_STOP && kind != FAULT_GAP)
      adc_period_ns[s] = sample_ns / (1.0 + adc_ppm[s] * 1.0e-6);
    return_ns = $realtime;
    relocked_ns = -1.0;
    late = 1'b0;
    while (relocked_ns < 0.0 && cycles_since(return_ns) <= relock_watch_cycles) begin
      late = cycles_since(return_ns) > RELOCK_CYCLES;
      fault_poll(label);
      if (shown_out[s] && out_ns < 0.0)
        out_ns = $realtime;
      if (last_status[4 + s] === 1'b1)
        relocked_ns = $realtime;
    end
    if (out_ns < 0.0)
      fail($sformatf("%s: STATUS never showed stream %0d out of use", label, s));
    else if ((kind == FAULT_FAST || kind == FAULT_SLOW || kind == FAULT_STOP) && cycles_since(start_ns) >= 0.0
             && (out_ns - start_ns) / core_period_ns > DETECT_CYCLES)
      fail($sformatf("%s: stream %0d out of use %0.0f cycles after the start, bound %0d", label, s,
                     (out_ns - start_ns) / core_period_ns, DETECT_CYCLES));
    if (relocked_ns < 0.0) begin
      fail($sformatf("%s: stream %0d not locked within %0d cycles of its converter's return (STATUS %h)", label, s,
                     relock_watch_cycles, last_status));
      relock_list = add_figure(relock_list, "none");
    end else begin
      $display("LOCK %s: stream %0d out of use %0.0f cycles after the start, locked %0.0f cycles after its converter's return",
               label, s, (out_ns - start_ns) / core_period_ns, cycles_since(return_ns));
      if (late)
        fail($sformatf("%s: stream %0d locked %0.0f cycles after its converter's return, bound %0d", label, s,
                       (relocked_ns - return_ns) / core_period_ns, RELOCK_CYCLES));
      relock_list = add_figure(relock_list, $sformatf("%0.0f", (relocked_ns - return_ns) / core_period_ns));
      fault_poll(label);
      if (last_status[4 + s] !== 1'b1 || last_status[9 + s] !== 1'b1)
        fail($sformatf("%s: STATUS %h, stream %0d not locked and in use again after its lock", label, last_status, s));
      under_fault[s] = 1'b0;
    end
    relapses = misses[MISS_UNLOCKED][s];

    // others from the start, all four once the stream has settled
    judged_ns = settled_from(relocked_ns, return_ns);
    judged_end_ns = until_ns < 0.0 ? judged_ns + JUDGED_CYCLES * core_period_ns : until_ns;
    fault_watch(judged_end_ns, label);
    done_ns = $realtime;
    if (relocked_ns >= 0.0 && misses[MISS_UNLOCKED][s] != relapses) begin
      $display("LOCK %s: stream %0d left lock after its relock and is locked from %0.0f cycles after its converter's return",
               label, s, (locked_since_ns[s] - return_ns) / core_period_ns);
      relock_list = {relock_list, $sformatf(" (again %0.0f)", (locked_since_ns[s] - return_ns) / core_period_ns)};
    end
    reg_read32(ADDR_SLIP, slip);
    $display("FAULT %s: from %0.0f to %0.0f ns, SLIP %h", label, start_ns, return_ns, slip);
    report_alignment(label);
    // The analysis judges whole windows of outputs, at least two, so a span of the others
    // alone that holds fewer, as when the settling point meets the judged start, is judged
    // with all four streams from there.
    if ((first_output_after(judged_ns) - first_output_after(start_ns > settled_ns ? start_ns : settled_ns) - 2)
        / WINDOW_OUTPUTS >= 2)
      check_timing(start_ns > settled_ns ? start_ns : settled_ns, judged_ns, others, 1'b1, {label, ", the others"});
    else
      $display("TIMING %s, the others: the bounds apply from %0.0f ns, so all four streams are judged together from there",
               label, settled_ns);
    if (timing_window_spread > others_window_spread)
      others_window_spread = timing_window_spread;
    if (timing_output_spread > others_output_spread)
      others_output_spread = timing_output_spread;
    check_timing(judged_ns, done_ns, 4'hF, 1'b1, {label, ", all streams after it"});
    if (timing_window_spread > aligned_window_spread)
      aligned_window_spread = timing_window_spread;
    if (timing_output_spread > aligned_output_spread)
      aligned_output_spread = timing_output_spread;
    measure_recovery(return_ns, done_ns, label, recovered_ns);
    bounds_list = add_figure(bounds_list, recovered_ns < 0.0 ? "none" : $sformatf("%0.0f", (recovered_ns - return_ns) / core_period_ns));
  endtask

  // Converter steps beyond the fill range and a stopped clock on one stream, the slips run's
  // full slip at the instants that took all four streams out of lock in release 1.0.1, or one
  // long step at the corner where the reference model relocked late. No register is written
  // after the bring-up, and no converter is reset.
  task automatic run_faults();
    string fault_case;
    string label;
    int s;
    int start_cycles;
    string first_kind;
    int first;
    real locked_ns;
    real settled_ns;
    real first_ns;
    real done_ns;
    if (!$value$plusargs("case=%s", fault_case))
      fault_case = "steps";
    if (!$value$plusargs("stream=%d", s))
      s = 0;
    if (!$value$plusargs("start=%d", start_cycles))
      start_cycles = 22000;
    if (!$value$plusargs("first=%s", first_kind))
      first_kind = "fast";
    first = first_kind == "fast" ? FAULT_FAST : first_kind == "slow" ? FAULT_SLOW : first_kind == "stop" ? FAULT_STOP : -1;
    watchdog_ns = 3.0e6;
    cfg_period_ns = cfg_ns(8.0);

    if (fault_case == "slips") begin
      label = "faults +case=slips";
      symbol_ns = symbol_period(0.0);
      set_converters(30.0, -50.0, 80.0, -20.0);
      set_paths(0.0, 0.15, -0.1, 0.05);
      bring_up(32'h51_1905, 8.0, label, locked_ns);
      settled_ns = settled_from(locked_ns, core_release_ns);
      // Instants from the core release, as the wake-count mutant moved them in the slips run. The
      // run goes on to 36,000 cycles after the return, because release 1.0.1 lost all four locks
      // about 30,000 cycles after it.
      first_ns = core_release_ns + bench_ns(95879.348);
      run_fault(2, FAULT_GAP, first_ns, first_ns, core_release_ns + bench_ns(259595.348), settled_ns, done_ns);
      run_fault(3, FAULT_BEYOND, core_release_ns + bench_ns(260095.348), core_release_ns + bench_ns(268967.348),
                core_release_ns + bench_ns(268967.348) + 36000.0 * core_period_ns, settled_ns, done_ns);
    end else if (fault_case == "steps" && s >= 0 && s < STREAMS && first >= 0) begin
      start_steps(s, start_cycles, first_kind, label, settled_ns);
      for (int k = 0; k < 3; k++)
        run_fault(s, fault_kind_t'((first + k) % 3), $realtime, $realtime + FAULT_CYCLES * core_period_ns, -1.0, settled_ns,
                  done_ns);
    end else if (fault_case == "relock" && s >= 0 && s < STREAMS && (first == FAULT_FAST || first == FAULT_SLOW)) begin
      label = $sformatf("faults +case=relock +stream=%0d +start=%0d +first=%s", s, start_cycles, first_kind);
      symbol_ns = symbol_period(-100.0);
      set_converters(-200.0, -200.0, -200.0, -200.0);
      set_paths(0.1, 0.35, 0.6, 0.85);
      bring_up(32'hFA17_0000 + 32'(s), 8.0, label, locked_ns);
      settled_ns = settled_from(locked_ns, core_release_ns);
      first_ns = core_release_ns + start_cycles * core_period_ns;
      fault_watch(first_ns - bench_ns(1000.0), label);
      report_alignment(label);
      fault_watch(first_ns, label);

      // the fault must come after acquisition has ended, or it faults no stream
      for (int t = 0; t < STREAMS; t++)
        if (locked_since_ns[t] < 0.0 || cycles_since(locked_since_ns[t]) < ACQUIRE_CYCLES)
          fail($sformatf("%s: stream %0d locked for only %0.0f cycles when the fault starts, acquisition needs %0d", label,
                         t, locked_since_ns[t] < 0.0 ? 0.0 : cycles_since(locked_since_ns[t]), ACQUIRE_CYCLES));
      check_timing(settled_ns, first_ns, 4'hF, 1'b1, {label, ", before the fault"});
      relock_watch_cycles = RELOCK_WATCH_CYCLES;
      run_fault(s, fault_kind_t'(first), $realtime, $realtime + RELOCK_FAULT_CYCLES * core_period_ns, -1.0, settled_ns,
                done_ns);
    end else if (fault_case == "allstop") begin
      label = $sformatf("faults +case=allstop +start=%0d", start_cycles);
      symbol_ns = symbol_period(-100.0);
      set_converters(200.0, 200.0, 200.0, 200.0);
      set_paths(0.1, 0.35, 0.6, 0.85);
      bring_up(32'hFA17_0004, 8.0, label, locked_ns);
      settled_ns = settled_from(locked_ns, core_release_ns);
      run_all_stop(label, core_release_ns + start_cycles * core_period_ns, settled_ns);
      return;
    end else begin
      fail($sformatf("faults: no case %s with stream %0d and first fault %s", fault_case, s, first_kind));
      return;
    end

    finish_faults(label, settled_ns, done_ns);
  endtask

  // bring-up of the steps case and the watch up to its first fault
  task automatic start_steps(input int s, input int start_cycles, input string first_kind, output string label,
                             output real settled_ns);
    real locked_ns;
    real first_ns;
    label = $sformatf("faults +case=steps +stream=%0d +start=%0d +first=%s", s, start_cycles, first_kind);
    symbol_ns = symbol_period(35.0);
    set_converters(200.0, -200.0, 200.0, -200.0);
    set_paths(0.1, 0.35, 0.6, 0.85);
    bring_up(32'hFA17_0000 + 32'(s), 8.0, label, locked_ns);
    settled_ns = settled_from(locked_ns, core_release_ns);
    first_ns = core_release_ns + start_cycles * core_period_ns;
    fault_watch(first_ns - bench_ns(1000.0), label);
    report_alignment(label);
    fault_watch(first_ns, label);
    // a start before the settling point puts the first fault into acquisition, and no
    // window before it is judged
    // A fault during acquisition delays the common loop's settling, so the bounds apply from
    // the settling time after the fault's end, as after any event that starts acquisition.
    if (first_ns > settled_ns) begin
      check_timing(settled_ns, first_ns, 4'hF, 1'b1, {label, ", before the faults"});
    end else begin
      $display("TIMING %s: the first fault starts %0.0f cycles before the settling point, during acquisition", label,
               (settled_ns - first_ns) / core_period_ns);
      settled_ns = $realtime + (FAULT_CYCLES + SETTLED_CYCLES) * core_period_ns;
    end
  endtask

  // the streams without a fault over the whole run
  task automatic finish_faults(input string label, input real settled_ns, input real done_ns);
    logic [3:0] unfaulted;
    unfaulted = 4'hF & ~ever_faulted;
    check_timing(settled_ns, done_ns, unfaulted, 1'b1, {label, ", streams without a fault"});
    if (timing_window_spread > others_window_spread)
      others_window_spread = timing_window_spread;
    if (timing_output_spread > others_output_spread)
      others_output_spread = timing_output_spread;
    check_slip_mask(unfaulted, label);
    report_misses();
    $display("FAULTS %s: others' spread %0.4f per window and %0.4f per output; relock %s cycles after the return; within the timing bounds %s cycles after the return; all four after it %0.4f per window and %0.4f per output",
             label, others_window_spread, others_output_spread, relock_list, bounds_list, aligned_window_spread,
             aligned_output_spread);
  endtask

  task automatic check_slip_mask(input logic [3:0] mask, input string label);
    logic [31:0] slip;
    reg_read32(ADDR_SLIP, slip);
    $display("SLIP %s: %h at the end", label, slip);
    for (int s = 0; s < STREAMS; s++)
      if (mask[s] && (slip[s] || slip[4 + s]))
        count_miss(MISS_SLIP, s, slip, label);
  endtask

  // Every converter stops at once and comes back, after acquisition has ended. The block must
  // start acquisition again and lock all four streams within the first acquisition's bound.
  task automatic run_all_stop(input string label, input real first_ns, input real settled_ns);
    real return_ns;
    real relocked_ns;
    real judged_ns;
    fault_watch(first_ns - bench_ns(1000.0), label);
    report_alignment(label);
    fault_watch(first_ns, label);
    for (int t = 0; t < STREAMS; t++)
      if (locked_since_ns[t] < 0.0 || cycles_since(locked_since_ns[t]) < ACQUIRE_CYCLES)
        fail($sformatf("%s: stream %0d locked for only %0.0f cycles when the converters stop, acquisition needs %0d",
                       label, t, locked_since_ns[t] < 0.0 ? 0.0 : cycles_since(locked_since_ns[t]), ACQUIRE_CYCLES));
    check_timing(settled_ns, first_ns, 4'hF, 1'b1, {label, ", before the stop"});

    // the stop, with no stream held to lock until all four are back
    under_fault = 4'hF;
    ever_faulted = 4'hF;
    for (int t = 0; t < STREAMS; t++)
      adc_hold_ns[t] = ALL_STOP_CYCLES * core_period_ns;
    return_ns = $realtime + ALL_STOP_CYCLES * core_period_ns;
    wait_until(return_ns, 4'h0, label);
    return_ns = $realtime;
    relocked_ns = -1.0;
    while (relocked_ns < 0.0 && cycles_since(return_ns) <= RELOCK_WATCH_CYCLES) begin
      read_status(4'h0, label);
      if (last_status[7:4] == 4'hF)
        relocked_ns = $realtime;
    end
    if (relocked_ns < 0.0) begin
      fail($sformatf("%s: not every stream locked within %0d cycles of the converters' return (STATUS %h)", label,
                     RELOCK_WATCH_CYCLES, last_status));
      return;
    end
    $display("LOCK %s: all four locked %0.0f cycles after the converters' return", label, cycles_since(return_ns));
    if (cycles_since(return_ns) > RESTART_CYCLES)
      fail($sformatf("%s: all four locked %0.0f cycles after the converters' return, bound %0d", label,
                     cycles_since(return_ns), RESTART_CYCLES));

    // a new acquisition, in which locks may come and go until it has settled as after a core release
    judged_ns = settled_from(relocked_ns, return_ns);
    fault_watch(judged_ns, label);
    under_fault = 4'h0;
    fault_watch(judged_ns + JUDGED_CYCLES * core_period_ns, label);
    report_alignment(label);
    check_timing(judged_ns, $realtime, 4'hF, 1'b1, {label, ", all streams after the restart"});
    report_misses();
    $display("FAULTS %s: restart %0.0f cycles after the return; all four after it %0.4f per window and %0.4f per output",
             label, (relocked_ns - return_ns) / core_period_ns, timing_window_spread, timing_output_spread);
  endtask

  // The steps case's first fault, +2% on stream s as the streams lock, as a phase appended to
  // another run, and then another stream disabled and enabled again. The converters go back into
  // reset first, since the bring-up releases them itself.
  task automatic acquiring_fault(input int s, input int enabled);
    string label;
    real settled_ns;
    real done_ns;
    for (int t = 0; t < STREAMS; t++)
      adc_rst_n[t] = 1'b0;
    start_steps(s, 4000, "fast", label, settled_ns);
    run_fault(s, FAULT_FAST, $realtime, $realtime + FAULT_CYCLES * core_period_ns, -1.0, settled_ns, done_ns);
    reenable_stream(enabled, label);
    finish_faults(label, settled_ns, done_ns);
  endtask

  // A stream disabled and enabled again once acquisition has ended is faulted from the second
  // edge after the write (interface, CONTROL), so every STATUS read after the write shows it out
  // of use, while the others stay locked and in use. Its fault ends only when it enters lock at
  // its home, so it may come back only after a read has shown it unlocked, and it must be back
  // once its lock is judged again and a new lock has had time to form. The lock times come from
  // the reads, which see a lock later than it starts, so they never overstate it.
  localparam int DISABLED_CYCLES = 1000;
  // 4,096 unsteered cycles, 256 symbols at -100 ppm (629 cycles) and two polls of at most 40 cycles
  localparam int RETURN_CYCLES = 4805;

  task automatic reenable_stream(input int s, input string run_label);
    string label;
    real enable_ns;
    real back_ns;
    bit unlocked;
    label = $sformatf("%s, stream %0d enabled again", run_label, s);
    for (int t = 0; t < STREAMS; t++)
      if (locked_since_ns[t] < 0.0 || cycles_since(locked_since_ns[t]) < ACQUIRE_CYCLES)
        fail($sformatf("%s: stream %0d locked for only %0.0f cycles before the write, acquisition needs %0d", label, t,
                       locked_since_ns[t] < 0.0 ? 0.0 : cycles_since(locked_since_ns[t]), ACQUIRE_CYCLES));
    under_fault[s] = 1'b1;
    reg_write32(ADDR_CONTROL, 32'h1F & ~(32'h1 << s));
    enable_ns = $realtime + DISABLED_CYCLES * core_period_ns;
    while ($realtime < enable_ns) begin
      fault_poll(label);
      if (last_status[9 + s] !== 1'b0)
        fail($sformatf("%s: STATUS %h, stream %0d in use while disabled", label, last_status, s));
    end

    // the enable
    reg_write32(ADDR_CONTROL, 32'h1F);
    enable_ns = $realtime;
    back_ns = -1.0;
    unlocked = 1'b0;
    fault_poll(label);
    if (last_status[9 + s] !== 1'b0)
      fail($sformatf("%s: STATUS %h, stream %0d in use after its enable", label, last_status, s));
    while (back_ns < 0.0 && cycles_since(enable_ns) < RETURN_CYCLES) begin
      fault_poll(label);
      unlocked |= last_status[4 + s] !== 1'b1;
      if (last_status[9 + s] === 1'b1) begin
        back_ns = $realtime;
        if (!unlocked)
          fail($sformatf("%s: STATUS %h, stream %0d in use again without entering lock", label, last_status, s));
      end
    end

    if (back_ns < 0.0)
      fail($sformatf("%s: STATUS %h, stream %0d out of use %0.0f cycles after the enable, %s, bound %0d", label,
                     last_status, s, cycles_since(enable_ns), unlocked ? "unlocked in some read" : "locked in every read",
                     RETURN_CYCLES));
    else if ((back_ns - enable_ns) / core_period_ns > RETURN_CYCLES)
      fail($sformatf("%s: stream %0d in use again %0.0f cycles after the enable, bound %0d", label, s,
                     (back_ns - enable_ns) / core_period_ns, RETURN_CYCLES));
    else
      $display("ENABLE %s: in use again %0.0f cycles after the enable, bound %0d", label,
               (back_ns - enable_ns) / core_period_ns, RETURN_CYCLES);
  endtask
