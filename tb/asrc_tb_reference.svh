  // reference of the read side, exact to the bit
  //
  // the reference follows the block from the first core release after reference_enable is
  // set, and judges every eq_valid of every stream that it tracks. a run sets:
  //   reference_enable          before the core release that starts its traffic
  //   reference_strobe_rate     the strobe rate in use, STROBE_NOMINAL while every gain is zero
  //   reference_strobe_known    cleared while the strobe rate moves; nothing is judged again
  //                             until a core release with it set
  //   reference_rate_step[s]    the rate step of stream s, RATE_NOMINAL while every gain,
  //                             K_FILL included, is zero
  //   reference_rate_known[s]   cleared while a loop moves the rate step. stream s is judged
  //                             again from its next converter or core reset once the new value
  //                             is set and the flag raised before its reader starts
  // and reads reference_exact, reference_zero, reference_saturated, reference_unfilled,
  // reference_fills, reference_unjudged and reference_dropped (counts per stream),
  // reference_slips (SLIP as expected), reference_running (the readers that run) and
  // reference_first_sample[s] (the first sample consumed since the reader of stream s last
  // started, -1 before it consumes one). reference_check_level, reference_check_slip and
  // reference_clear_slip access the registers, and reference_finish ends the run's judgement.
  //
  // the samples come from the record of delivered samples (random_source or record_deliveries),
  // the coefficients from coef_table, which the run must have written in full, and the
  // alignment delay must be zero. a converter reset must span two edges of both clocks.
  localparam logic [31:0] NOMINAL_RATE_STEP = 32'd3904515724;
  localparam logic [31:0] NOMINAL_STROBE_RATE = 32'd3498446088;
  localparam int STROBE_OFFSET_SCALE = 73143;
  localparam int FIFO_WORDS = 256;
  localparam int START_LEVEL = 128;
  localparam int FULL_SLIP_LEVEL = 240;
  localparam int HISTORY = 256;
  localparam int POINTER_HISTORY = 16;
  // The writes of 1,024 converter edges are kept, because a reader that restarts after a stopped
  // core_clk looks back to the writes before the stop, and a LEVEL read up to 7 edges further.
  // This allows core_clk to stop for 8 us.
  localparam int PORT_HISTORY = 1024;
  localparam int MAX_MODELS = 40;
  // The reader sees a write two core edges after the write pointer counts it, and that count
  // follows the sample's port edge by four converter edges. The reader restarts after a stopped
  // core_clk and those of the clamps run accept no other converter count, and with the reader
  // latency fixed they accept no other core count either.
  localparam int WRITE_SEEN_DEPTH = 2;
  localparam int WRITE_SEEN_ADC_DEPTH = 4;
  // eq_valid after the carry of the strobe accumulator, and after the reader cycle of its sample
  localparam int STROBE_LATENCY = 14;
  localparam int READER_LATENCY = 10;
  localparam int MAX_READ_ADC_LAG = 2;
  localparam int MAX_READ_CORE_LAG = 7;
  localparam int MAX_WRITE_START = 6;

  bit reference_enable = 1'b0;
  logic [31:0] reference_strobe_rate = NOMINAL_STROBE_RATE;
  bit reference_strobe_known = 1'b1;
  logic [31:0] reference_rate_step [STREAMS] = '{NOMINAL_RATE_STEP, NOMINAL_RATE_STEP, NOMINAL_RATE_STEP, NOMINAL_RATE_STEP};
  bit reference_rate_known [STREAMS] = '{1, 1, 1, 1};
  logic [7:0] reference_slips = 8'h0;
  int reference_exact [STREAMS] = '{0, 0, 0, 0};
  int reference_zero [STREAMS] = '{0, 0, 0, 0};
  int reference_saturated [STREAMS] = '{0, 0, 0, 0};
  int reference_unfilled [STREAMS] = '{0, 0, 0, 0};
  int reference_unjudged [STREAMS] = '{0, 0, 0, 0};
  int reference_dropped [STREAMS] = '{0, 0, 0, 0};
  int reference_newest [STREAMS] = '{0, 0, 0, 0};
  int reference_fills [STREAMS] = '{0, 0, 0, 0};
  logic [3:0] reference_running = 4'h0;
  int reference_first_sample [STREAMS] = '{-1, -1, -1, -1};
  int reference_output_count = 0;

  // one model of a stream for each set of constants still in question
  typedef struct {
    bit [63:0] read_lags;
    bit [7:0] write_starts;
    bit tracking;
    int released;
    int write_pointer;
    int write_pointer_before;
    real write_ns;
    int stored [FIFO_WORDS];
    int dropped;
    bit running;
    bit full_high;
    bit [31:0] phase;
    int read_pointer;
    int read_history [HISTORY];
    int write_history [HISTORY];
    int port_history [PORT_HISTORY];
    int consumed [HISTORY];
    int consumed_count;
    int start_count;
    int first_sample;
    bit [1:0] slips;
    bit running_at [HISTORY];
    bit tracking_at [HISTORY];
    bit [31:0] phase_at [HISTORY];
    int consumed_at [HISTORY];
    bit last_saturated;
    int last_newest;
  } stream_model_t;

  stream_model_t models [STREAMS][MAX_MODELS];
  int model_count [STREAMS] = '{1, 1, 1, 1};
  bit model_fresh [STREAMS] = '{0, 0, 0, 0};

  // constants fitted on the block, with the candidates still open as bit sets
  bit [63:0] read_lag_fit = 64'h00FF_FFFF;
  bit [127:0] level_frame_fit = '1;
  bit [7:0] write_start_fit = 8'b0111_1110;
  bit read_lag_exercised = 1'b0;
  bit write_start_exercised = 1'b0;

  // core side
  int core_edge = 0;
  int last_core_reset_edge = 0;
  int last_stream_reset_edge [STREAMS] = '{0, 0, 0, 0};
  bit core_reset_pending = 1'b1;
  bit read_reset_pending [STREAMS] = '{1, 1, 1, 1};
  bit write_reset_pending [STREAMS] = '{1, 1, 1, 1};
  bit generator_on = 1'b0;
  logic [31:0] strobe_accumulator = '0;
  real edge_ns_at [HISTORY];
  bit generator_at [HISTORY];
  bit carry_at [HISTORY];
  logic [15:0] offset_at [HISTORY];
  bit reset_at [STREAMS][HISTORY];
  int adc_edges [STREAMS] = '{0, 0, 0, 0};
  int core_before [STREAMS][POINTER_HISTORY];
  int adc_before [STREAMS][HISTORY];
  real adc_edge_ns [STREAMS];

  typedef enum int {PREDICT_VALUE, PREDICT_ZERO, PREDICT_UNFILLED, PREDICT_LOST} predict_t;

  function automatic int ring(input int index);
    return ((index % HISTORY) + HISTORY) % HISTORY;
  endfunction

  function automatic int port_ring(input int index);
    return ((index % PORT_HISTORY) + PORT_HISTORY) % PORT_HISTORY;
  endfunction

  function automatic int pointer_ring(input int index);
    return ((index % POINTER_HISTORY) + POINTER_HISTORY) % POINTER_HISTORY;
  endfunction

  // a read pointer lag is the converter edges from the sample's port edge back to the instant
  // that the writer's view of the read pointer belongs to, and the core edges before that
  function automatic string lag_list(input bit [63:0] set);
    string text;
    text = "";
    for (int lag = 0; set != '0; lag++) begin
      if (set[0])
        text = {text, text == "" ? "" : " ", $sformatf("%0d+%0d", lag / 8, lag % 8)};
      set = set >> 1;
    end
    return text;
  endfunction

  function automatic string value_list(input logic [15:0] set);
    string text;
    text = "";
    for (int value = 0; set != '0; value++) begin
      if (set[0])
        text = {text, text == "" ? "" : " ", $sformatf("%0d", value)};
      set = set >> 1;
    end
    return text;
  endfunction

  // models
  task automatic fresh_model(input int s, input bit keep_slips);
    stream_model_t model;
    if (model_fresh[s] && models[s][0].tracking == generator_on && (keep_slips || models[s][0].slips == '0))
      return;
    model.read_lags = read_lag_fit;
    model.write_starts = write_start_fit;
    model.tracking = generator_on;
    model.released = 0;
    model.write_pointer = 0;
    model.write_pointer_before = 0;
    model.write_ns = -1.0;
    model.dropped = 0;
    model.running = 1'b0;
    model.full_high = 1'b0;
    model.phase = '0;
    model.read_pointer = 0;
    model.consumed_count = 0;
    model.start_count = 0;
    model.first_sample = -1;
    model.slips = '0;
    model.last_saturated = 1'b0;
    model.last_newest = -1;
    for (int m = 0; m < model_count[s] && keep_slips; m++)
      model.slips |= models[s][m].slips;

    for (int i = 0; i < FIFO_WORDS; i++)
      model.stored[i] = -1;
    for (int i = 0; i < HISTORY; i++) begin
      model.consumed[i] = -1;
      model.running_at[i] = 1'b0;
      model.tracking_at[i] = 1'b0;
      model.phase_at[i] = '0;
      model.consumed_at[i] = 0;
      model.read_history[i] = 0;
      model.write_history[i] = 0;
    end
    for (int i = 0; i < PORT_HISTORY; i++)
      model.port_history[i] = 0;
    models[s][0] = model;
    model_count[s] = 1;
    model_fresh[s] = 1'b1;
  endtask

  task automatic clone_model(input int s, input int m, output int copy);
    copy = model_count[s];
    if (copy >= MAX_MODELS) begin
      fail($sformatf("reference: more than %0d models of stream %0d", MAX_MODELS, s));
      copy = m;
      return;
    end
    models[s][copy] = models[s][m];
    model_count[s]++;
  endtask

  task automatic drop_model(input int s, input int m);
    models[s][m] = models[s][model_count[s] - 1];
    model_count[s]--;
  endtask

  // a constant is fitted once every stream's models agree on one candidate
  task automatic update_fits();
    bit [63:0] lags;
    bit [7:0] starts;
    lags = read_lag_fit;
    starts = write_start_fit;
    for (int s = 0; s < STREAMS; s++) begin
      bit [63:0] stream_lags;
      bit [7:0] stream_starts;
      stream_lags = '0;
      stream_starts = '0;
      for (int m = 0; m < model_count[s]; m++) begin
        stream_lags |= models[s][m].read_lags;
        stream_starts |= models[s][m].write_starts;
      end
      lags &= stream_lags;
      starts &= stream_starts;
    end
    if (lags == '0 || starts == '0) begin
      fail($sformatf("reference: no read pointer lag (of %s) and first write (of %s) fit every stream",
                     lag_list(read_lag_fit), value_list(write_start_fit)));
      return;
    end
    if (lags != read_lag_fit && $onehot(lags))
      $display("FIT read pointer lag at the writer %s (converter edges + core edges)", lag_list(lags));
    if (starts != write_start_fit && $onehot(starts))
      $display("FIT first write on converter edge %s after the write side's reset", value_list(starts));
    read_lag_fit = lags;
    write_start_fit = starts;
    for (int s = 0; s < STREAMS; s++) begin
      for (int m = model_count[s] - 1; m >= 0; m--) begin
        models[s][m].read_lags &= lags;
        models[s][m].write_starts &= starts;
        if ((models[s][m].read_lags == '0 || models[s][m].write_starts == '0) && model_count[s] > 1)
          drop_model(s, m);
      end
    end
  endtask

  // write side, at a converter edge
  function automatic bit [63:0] full_lags(input int s, input int m);
    bit [63:0] full;
    full = '0;
    for (int adc_lag = 0; adc_lag <= MAX_READ_ADC_LAG; adc_lag++)
      for (int core_lag = 0; core_lag <= MAX_READ_CORE_LAG; core_lag++) begin
        int seen;
        seen = models[s][m].read_history[ring(core_before[s][pointer_ring(adc_edges[s] - adc_lag)] - core_lag)];
        if (models[s][m].read_lags[adc_lag * 8 + core_lag] && models[s][m].write_pointer - seen >= FIFO_WORDS)
          full[adc_lag * 8 + core_lag] = 1'b1;
      end
    return full;
  endfunction

  function automatic logic [7:0] started_writes(input int s, input int m);
    logic [7:0] started;
    started = '0;
    for (int start = 1; start <= MAX_WRITE_START; start++)
      if (models[s][m].write_starts[start] && models[s][m].released >= start)
        started[start] = 1'b1;
    return started;
  endfunction

  task automatic store_sample(input int s, input int m, input int sample, input bit full);
    if (full) begin
      models[s][m].dropped++;
      return;
    end
    models[s][m].stored[models[s][m].write_pointer % FIFO_WORDS] = sample;
    models[s][m].write_pointer_before = models[s][m].write_pointer;
    models[s][m].write_pointer++;
    models[s][m].write_ns = $realtime;
  endtask

  task automatic write_started(input int s, input int m, input int sample);
    bit [63:0] full;
    int copy;
    full = full_lags(s, m);
    if (full != '0 && full != models[s][m].read_lags) begin
      read_lag_exercised = 1'b1;
      clone_model(s, m, copy);
      models[s][copy].read_lags = full;
      models[s][m].read_lags &= ~full;
      store_sample(s, copy, sample, 1'b1);
    end
    store_sample(s, m, sample, full != '0 && full == models[s][m].read_lags);
  endtask

  task automatic reference_write(input int s, input int sample);
    int count;
    count = model_count[s];
    for (int m = 0; m < count; m++) begin
      logic [7:0] started;
      int copy;
      if (models[s][m].released < 1000)
        models[s][m].released++;
      if (sample < 0)
        continue;
      started = started_writes(s, m);
      if (started != '0 && started != models[s][m].write_starts) begin
        write_start_exercised = 1'b1;
        clone_model(s, m, copy);
        models[s][copy].write_starts &= ~started;
        models[s][m].write_starts = started;
      end
      if (started != '0)
        write_started(s, m, sample);
    end
    for (int m = 0; m < model_count[s]; m++)
      models[s][m].port_history[port_ring(adc_edges[s])] = models[s][m].write_pointer;
  endtask

  task automatic reference_adc_edge(input int s);
    int sample;
    if (!reference_enable)
      return;
    adc_edges[s]++;
    adc_edge_ns[s] = $realtime;
    core_before[s][pointer_ring(adc_edges[s])] = edge_ns_at[ring(core_edge)] == $realtime ? core_edge - 1 : core_edge;
    if (adc_rst_n[s] !== 1'b1 || core_rst_n !== 1'b1 || write_reset_pending[s]) begin
      if (adc_rst_n[s] === 1'b1 && core_rst_n === 1'b1)
        write_reset_pending[s] = 1'b0;
      fresh_model(s, core_rst_n === 1'b1);
      return;
    end
    model_fresh[s] = 1'b0;
    sample = -1;
    if (adc_valid[s] === 1'b1) begin
      sample = delivered[s] - 1;
      if (sample < 0 || delivered_i[s][sample] != shortint'($signed(adc_i[s])) || delivered_q[s][sample] != shortint'($signed(adc_q[s]))) begin
        fail($sformatf("reference: converter %0d sample is not in the record of delivered samples", s));
        sample = -1;
      end
    end
    reference_write(s, sample);
  endtask

  // A compiled simulation clears every local of a process each time it wakes, and the
  // reference's tasks hold whole stream models as locals, so its heavy processes wake only
  // while it is on.
  bit adc_tick [STREAMS] = '{0, 0, 0, 0};
  bit core_tick = 1'b0;
  bit output_tick = 1'b0;

  for (genvar s = 0; s < STREAMS; s++) begin : reference_converter
    always @(negedge adc_rst_n[s]) begin
      write_reset_pending[s] = 1'b1;
      read_reset_pending[s] = 1'b1;
    end
    always @(posedge adc_clk[s])
      if (reference_enable)
        adc_tick[s] = !adc_tick[s];
    always @(adc_tick[s])
      reference_adc_edge(s);
  end

  always @(negedge core_rst_n) begin
    core_reset_pending = 1'b1;
    for (int s = 0; s < STREAMS; s++)
      write_reset_pending[s] = 1'b1;
  end

  // read side, at a core edge
  task automatic reference_read(input int s, input int m, input int slot);
    int level;
    logic [32:0] sum;
    models[s][m].write_history[slot] =
      models[s][m].write_ns == $realtime ? models[s][m].write_pointer_before : models[s][m].write_pointer;
    level = models[s][m].port_history[port_ring(adc_before[s][ring(core_edge - WRITE_SEEN_DEPTH)] - WRITE_SEEN_ADC_DEPTH)]
            - models[s][m].read_pointer;
    if (level >= FULL_SLIP_LEVEL && !models[s][m].full_high)
      models[s][m].slips[1] = 1'b1;
    models[s][m].full_high = level >= FULL_SLIP_LEVEL;
    if (models[s][m].running) begin
      if (!reference_rate_known[s])
        models[s][m].tracking = 1'b0;
      sum = {1'b0, models[s][m].phase} + {1'b0, reference_rate_step[s]};
      if (sum[32] && level == 0) begin
        models[s][m].slips[0] = 1'b1;
        models[s][m].running = 1'b0;
        models[s][m].phase = '0;
      end else begin
        models[s][m].phase = sum[31:0];
        if (sum[32]) begin
          models[s][m].consumed[ring(models[s][m].consumed_count)] = models[s][m].stored[models[s][m].read_pointer % FIFO_WORDS];
          if (models[s][m].consumed_count == models[s][m].start_count)
            models[s][m].first_sample = models[s][m].stored[models[s][m].read_pointer % FIFO_WORDS];
          models[s][m].consumed_count++;
          models[s][m].read_pointer++;
        end
      end
    end else if (level >= START_LEVEL) begin
      models[s][m].running = 1'b1;
      models[s][m].start_count = models[s][m].consumed_count;
      models[s][m].first_sample = -1;
      if (models[s][m].consumed_count == 0 && models[s][m].tracking)
        reference_fills[s]++;
      if (!reference_rate_known[s])
        models[s][m].tracking = 1'b0;
    end
    models[s][m].read_history[slot] = models[s][m].read_pointer;
    models[s][m].running_at[slot] = models[s][m].running;
    models[s][m].tracking_at[slot] = models[s][m].tracking;
    models[s][m].phase_at[slot] = models[s][m].phase;
    models[s][m].consumed_at[slot] = models[s][m].consumed_count;
  endtask

  task automatic reference_core_edge();
    int slot;
    bit in_reset;
    logic [32:0] sum;
    core_edge++;
    slot = ring(core_edge);
    edge_ns_at[slot] = $realtime;
    in_reset = core_rst_n !== 1'b1 || core_reset_pending;
    if (core_rst_n === 1'b1)
      core_reset_pending = 1'b0;

    // strobe generator
    carry_at[slot] = 1'b0;
    offset_at[slot] = '0;
    if (in_reset) begin
      strobe_accumulator = '0;
      generator_on = reference_enable && reference_strobe_known;
      last_core_reset_edge = core_edge;
    end else begin
      if (!reference_strobe_known)
        generator_on = 1'b0;
      sum = {1'b0, strobe_accumulator} + {1'b0, reference_strobe_rate};
      strobe_accumulator = sum[31:0];
      carry_at[slot] = sum[32];
      offset_at[slot] = 16'((longint'(strobe_accumulator[31:16]) * STROBE_OFFSET_SCALE) >> 16);
    end
    generator_at[slot] = generator_on;
    for (int s = 0; s < STREAMS; s++) begin
      adc_before[s][slot] = adc_edge_ns[s] == $realtime ? adc_edges[s] - 1 : adc_edges[s];
      if (adc_edges[s] - adc_before[s][ring(core_edge - WRITE_SEEN_DEPTH)] > PORT_HISTORY - 8)
        fail($sformatf("reference: converter %0d ran %0d edges while core_clk stopped, more than the write history holds",
                       s, adc_edges[s] - adc_before[s][ring(core_edge - WRITE_SEEN_DEPTH)]));
    end

    // readers
    for (int s = 0; s < STREAMS; s++) begin
      reset_at[s][slot] = in_reset || adc_rst_n[s] !== 1'b1 || read_reset_pending[s];
      if (adc_rst_n[s] === 1'b1)
        read_reset_pending[s] = 1'b0;
      if (reset_at[s][slot]) begin
        last_stream_reset_edge[s] = core_edge;
        fresh_model(s, !in_reset);
      end else begin
        model_fresh[s] = 1'b0;
        for (int m = 0; m < model_count[s]; m++)
          reference_read(s, m, slot);
      end
    end
  endtask

  always @(posedge core_clk)
    if (reference_enable)
      core_tick = !core_tick;
  always @(core_tick)
    reference_core_edge();

  // half away from zero, then to 12 bits
  function automatic int rounded(input int sum);
    return (sum + (sum < 0 ? 1023 : 1024)) >>> 11;
  endfunction

  function automatic int saturated_output(input int value);
    return value > 2047 ? 2047 : value < -2048 ? -2048 : value;
  endfunction

  // prediction for the strobe of edge k
  function automatic predict_t predict(input int s, input int m, input int k, input logic [15:0] offset,
                                       output int value_i, output int value_q, output int index,
                                       output int borrow, output int newest, output bit saturated);
    int slot;
    int difference;
    int sum_i;
    int sum_q;
    int count;
    slot = ring(k);
    value_i = 0;
    value_q = 0;
    index = 0;
    borrow = 0;
    newest = -1;
    saturated = 1'b0;
    if (reset_at[s][slot])
      return PREDICT_ZERO;
    if (!models[s][m].tracking_at[slot])
      return PREDICT_LOST;
    if (!models[s][m].running_at[slot])
      return PREDICT_ZERO;
    difference = int'(models[s][m].phase_at[slot][31:16]) - int'(offset);
    borrow = difference < 0;
    index = ((difference + 65536) >> 8) & 8'hFF;
    count = models[s][m].consumed_at[slot];
    sum_i = 0;
    sum_q = 0;
    for (int j = 0; j < TAPS; j++) begin
      int position;
      int sample;
      int coefficient;
      position = count - 1 - (1 + borrow + TAPS - 1 - j);
      if (position < 0)
        return PREDICT_UNFILLED;
      sample = models[s][m].consumed[ring(position)];
      if (sample < 0)
        return PREDICT_UNFILLED;
      if (j == TAPS - 1)
        newest = sample;
      coefficient = int'($signed(coef_table[index * TAPS + j]));
      sum_i += coefficient * int'(delivered_i[s][sample]);
      sum_q += coefficient * int'(delivered_q[s][sample]);
    end
    value_i = rounded(sum_i);
    value_q = rounded(sum_q);
    saturated = value_i != saturated_output(value_i) || value_q != saturated_output(value_q);
    value_i = saturated_output(value_i);
    value_q = saturated_output(value_q);
    return PREDICT_VALUE;
  endfunction

  // the phase indices and windows near the expected one that give the observed value
  function automatic string explain(input int s, input int newest, input int value_i, input int value_q);
    string text;
    int found;
    text = "";
    found = 0;
    for (int end_sample = newest - 3; end_sample <= newest + 3; end_sample++) begin
      if (end_sample < TAPS - 1 || end_sample >= delivered[s])
        continue;
      for (int index = 0; index < PHASES; index++) begin
        int sum_i;
        int sum_q;
        sum_i = 0;
        sum_q = 0;
        for (int j = 0; j < TAPS; j++) begin
          sum_i += int'($signed(coef_table[index * TAPS + j])) * int'(delivered_i[s][end_sample - TAPS + 1 + j]);
          sum_q += int'($signed(coef_table[index * TAPS + j])) * int'(delivered_q[s][end_sample - TAPS + 1 + j]);
        end
        if (saturated_output(rounded(sum_i)) == value_i && saturated_output(rounded(sum_q)) == value_q) begin
          if (found < 3)
            text = {text, $sformatf(" phase index %0d with the window ending at sample %0d;", index, end_sample)};
          found++;
        end
      end
    end
    return found == 0 ? " it matches no phase index with a window ending within 3 samples" : {" it matches", text};
  endfunction

  // one stream of one eq_valid, with the output of the strobe of edge k
  task automatic judge(input int s, input int e, input int k, input logic [15:0] offset, input logic [23:0] data);
    int value_i;
    int value_q;
    int index;
    int borrow;
    int newest;
    bit saturated;
    int observed_i;
    int observed_q;
    bit match [MAX_MODELS];
    bit any_match;
    bit any_lost;
    bit any_unfilled;
    predict_t kind [MAX_MODELS];
    int first_i;
    int first_q;
    int first_index;
    int first_borrow;
    int first_newest;
    string reason;
    if ($isunknown(data)) begin
      fail($sformatf("eq_data%0d is %h", s, data));
      return;
    end
    observed_i = int'($signed(data[23:12]));
    observed_q = int'($signed(data[11:0]));

    // a reset of the stream inside the output's pipeline leaves it undefined
    if (last_stream_reset_edge[s] > k && !reset_at[s][ring(k)]) begin
      reference_unjudged[s]++;
      return;
    end
    any_match = 1'b0;
    any_lost = 1'b0;
    any_unfilled = 1'b0;
    for (int m = 0; m < model_count[s]; m++) begin
      kind[m] = predict(s, m, k, offset, value_i, value_q, index, borrow, newest, saturated);
      models[s][m].last_saturated = saturated;
      models[s][m].last_newest = newest;
      if (m == 0) begin
        first_i = value_i;
        first_q = value_q;
        first_index = index;
        first_borrow = borrow;
        first_newest = newest;
      end
      any_lost |= kind[m] == PREDICT_LOST;
      any_unfilled |= kind[m] == PREDICT_UNFILLED;
      match[m] = value_i == observed_i && value_q == observed_q;
      any_match |= match[m] && (kind[m] == PREDICT_VALUE || kind[m] == PREDICT_ZERO);
    end
    if (any_lost) begin
      reference_unjudged[s]++;
      return;
    end
    if (any_unfilled) begin
      reference_unfilled[s]++;
      return;
    end
    if (!any_match) begin
      reason = explain(s, kind[0] == PREDICT_ZERO ? models[s][0].consumed[ring(models[s][0].consumed_at[ring(k)] - 2)] : first_newest,
                       observed_i, observed_q);
      if (kind[0] == PREDICT_ZERO)
        fail($sformatf("stream %0d output %0d is I %0d, Q %0d, expected zero with the reader stopped (cycle %0d);%s",
                       s, reference_output_count, observed_i, observed_q, k, reason));
      else
        fail($sformatf("stream %0d output %0d is I %0d, Q %0d, expected I %0d, Q %0d from phase index %0d, borrow %0d and the window ending at sample %0d (cycle %0d, phase %h, offset %h);%s",
                       s, reference_output_count, observed_i, observed_q, first_i, first_q, first_index, first_borrow,
                       first_newest, k, models[s][0].phase_at[ring(k)], offset, reason));
      return;
    end
    if (model_count[s] > 1) begin
      for (int m = model_count[s] - 1; m >= 0; m--)
        if (!match[m])
          drop_model(s, m);
      update_fits();
    end
    reference_exact[s]++;
    if (kind[0] == PREDICT_ZERO)
      reference_zero[s]++;
    if (models[s][0].last_saturated)
      reference_saturated[s]++;
    if (models[s][0].last_newest >= 0)
      reference_newest[s] = models[s][0].last_newest;
  endtask

  task automatic reference_check_outputs();
    int e;
    bit judged;
    bit counted;
    e = core_edge;
    judged = 1'b0;
    counted = 1'b0;
    if (generator_at[ring(e)] && core_rst_n === 1'b1) begin
      if (generator_at[ring(e - STROBE_LATENCY)]) begin
        bit stopped;
        stopped = 1'b1;
        for (int s = 0; s < STREAMS; s++)
          stopped &= last_stream_reset_edge[s] + STROBE_LATENCY + 8 > e;
        if (last_core_reset_edge < e - STROBE_LATENCY && !stopped && carry_at[ring(e - STROBE_LATENCY)] != (eq_valid === 1'b1))
          fail($sformatf("eq_valid is %b, the carry of the strobe accumulator %0d cycles earlier is %b", eq_valid,
                         STROBE_LATENCY, carry_at[ring(e - STROBE_LATENCY)]));
        judged = eq_valid === 1'b1;
      end else if (eq_valid === 1'b1) begin
        for (int s = 0; s < STREAMS; s++)
          reference_unjudged[s]++;
      end
      counted = eq_valid === 1'b1;
    end

    // one loop over the streams, so that judge is expanded once
    for (int s = 0; s < STREAMS && judged; s++)
      judge(s, e, e - READER_LATENCY, offset_at[ring(e - STROBE_LATENCY)], eq_data[s]);
    if (counted)
      reference_output_count++;

    for (int s = 0; s < STREAMS; s++) begin
      logic [1:0] slips;
      slips = '0;
      for (int m = 0; m < model_count[s]; m++)
        slips |= models[s][m].slips;
      reference_slips[s] = slips[0];
      reference_slips[4 + s] = slips[1];
      reference_dropped[s] = models[s][0].dropped;
      reference_running[s] = models[s][0].running;
      reference_first_sample[s] = models[s][0].first_sample;
    end
  endtask

  always @(negedge core_clk)
    if (reference_enable)
      output_tick = !output_tick;
  always @(output_tick)
    reference_check_outputs();

  // register checks against the reference
  // The reader's frame is fitted on the outputs, which cannot tell how far it lies behind the
  // writes. LEVEL can, so each read narrows the shift of the reader's frame that it allows.
  // LEVEL is the writes some converter edges before the core's synchronizer, less the read
  // pointer of the reader's own frame, which lies some cycles behind the one fitted on the
  // outputs. Each read keeps the frames that give its value during the access.
  function automatic int level_in_frame(input int s, input int m, input int n, input int frame);
    return models[s][m].port_history[port_ring(adc_before[s][ring(n - WRITE_SEEN_DEPTH)] - frame / 16)]
           - models[s][m].read_history[ring(n - frame % 16)];
  endfunction

  function automatic string frame_list(input bit [127:0] set);
    string text;
    text = "";
    for (int frame = 0; frame < 128; frame++)
      if (set[frame])
        text = {text, text == "" ? "" : ", ", $sformatf("%0d converter edges and %0d cycles", frame / 16, frame % 16)};
    return text;
  endfunction

  // each read is judged in one process
  bit level_pending = 1'b0;
  int level_stream;
  string level_label;
  real level_from_ns;
  logic [31:0] level_read;

  task automatic reference_check_level(input int s, input string label, output logic [31:0] level);
    if (!models[s][0].tracking)
      fail($sformatf("%s: LEVEL%0d cannot be judged, the reference does not track stream %0d", label, s, s));
    level_from_ns = $realtime;
    reg_read32(ADDR_LEVEL + 12'(s), level);
    level_stream = s;
    level_label = label;
    level_read = level;
    level_pending = 1'b1;
    wait (!level_pending);
  endtask

  always begin : level_judgement
    wait (level_pending);
    judge_level(level_stream, level_label, level_from_ns, level_read);
    level_pending = 1'b0;
  end

  task automatic judge_level(input int s, input string label, input real from_ns, input logic [31:0] level);
    int first;
    bit [127:0] allowed;
    first = core_edge;
    while (first > core_edge - HISTORY / 2 && edge_ns_at[ring(first - 1)] >= from_ns)
      first--;
    allowed = '0;
    for (int frame = 0; frame < 128; frame++)
      for (int n = first; n <= core_edge && !allowed[frame]; n++)
        for (int m = 0; m < model_count[s]; m++)
          if (level_frame_fit[frame] && level_in_frame(s, m, n, frame) == int'(level))
            allowed[frame] = 1'b1;
    if (allowed == '0) begin
      string text;
      int frame;
      frame = 0;
      while (!level_frame_fit[frame])
        frame++;
      text = "";
      for (int n = first; n <= core_edge; n++)
        text = {text, $sformatf(" %0d", level_in_frame(s, 0, n, frame))};
      fail($sformatf("%s: LEVEL%0d reads %0d, the reference's level during the read was%s (writes %0d converter edges back, reader %0d cycles behind)",
                     label, s, level, text, frame / 16, frame % 16));
      return;
    end
    if (allowed != level_frame_fit && $onehot(allowed))
      $display("FIT LEVEL counts the writes %s behind its reader's fitted frame", frame_list(allowed));
    level_frame_fit = allowed;
  endtask

  task automatic reference_check_slip(input string label);
    expect_register(ADDR_SLIP, 32'(reference_slips), label);
  endtask

  task automatic reference_clear_slip(input logic [7:0] mask);
    reg_write32(ADDR_SLIP, 32'(mask));
    for (int s = 0; s < STREAMS; s++)
      for (int m = 0; m < model_count[s]; m++) begin
        if (mask[s])
          models[s][m].slips[0] = 1'b0;
        if (mask[4 + s])
          models[s][m].slips[1] = 1'b0;
      end
    reference_slips &= ~mask;
  endtask

  task automatic reference_finish();
    $display("FIT write pointer seen by the reader %0d converter edges and %0d core edges after the port, eq_valid %0d cycles after the strobe carry and %0d after the reader cycle, read pointer lag %s, first write %s",
             WRITE_SEEN_ADC_DEPTH, WRITE_SEEN_DEPTH, STROBE_LATENCY, READER_LATENCY,
             read_lag_exercised ? lag_list(read_lag_fit) : "not exercised",
             write_start_exercised ? value_list(write_start_fit) : "not exercised");
    if (read_lag_exercised && !$onehot(read_lag_fit))
      fail($sformatf("reference: read pointer lags %s all fit the outputs", lag_list(read_lag_fit)));
    $display("FIT LEVEL frames that fit every read: %s", frame_list(level_frame_fit));
    if (write_start_exercised && !$onehot(write_start_fit))
      fail($sformatf("reference: first writes %s all fit the outputs", value_list(write_start_fit)));
  endtask
