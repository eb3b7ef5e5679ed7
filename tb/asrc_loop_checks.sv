`timescale 1ns/1ps

// These checks are bound into the RTL, so make loop-checks builds them with the bench, and the
// sign-off bench, which may not reach inside the design, leaves them out. The constants are the
// specification's, not asrc_pkg's, so that a changed package is seen. A level that is a netlist
// or a flattened mutant loses the checks inside it, and the rest still build.

// the partition's ports, as the partition sees them
module asrc_loop_checks_port (
  input logic [31:0] rate_step,
  input logic        strobe,
  input logic        strobe_symbol,
  input logic [15:0] strobe_offset
);
endmodule

// the top's side of both paths, and the loop invariants
module asrc_loop_checks (
  input logic             clk,
  input logic             rst_n,
  // joint estimator
  input logic             estimate_valid,
  input logic [17:0]      common,
  input logic [3:0][18:0] differential,
  // streams in use, streams whose own error enters their differential part, integrators that run,
  // and steered streams, as the estimator, the loop filters and the rate-step output registers
  // take them
  input logic [3:0]       in_use,
  input logic [3:0]       own_error,
  input logic [3:0]       integrate,
  input logic [3:0]       steer_down,
  input logic [3:0]       steer_up,
  // partition output registers, and the top's output registers at the partition ports
  input logic [3:0][11:0] part_out_i,
  input logic [3:0][11:0] part_out_q,
  input logic [3:0]       part_out_valid,
  input logic [3:0]       part_out_symbol,
  input logic [3:0][31:0] part_rate_step,
  input logic [3:0]       part_strobe,
  input logic [3:0]       part_strobe_symbol,
  input logic [3:0][15:0] part_strobe_offset,
  // timing-error detectors: the top's input registers at their inputs, and their outputs
  input logic [3:0]       det_sample_valid,
  input logic [3:0]       det_sample_symbol,
  input logic [3:0][11:0] det_sample_i,
  input logic [3:0][11:0] det_sample_q,
  input logic [3:0]       det_active,
  input logic [3:0][15:0] det_error,
  input logic [3:0]       det_error_valid,
  // differential loop filters
  input logic [3:0][8:0]  diff_gain_p,
  input logic [3:0][8:0]  diff_gain_i,
  input logic [3:0][38:0] diff_proportional,
  input logic [3:0][47:0] diff_integral,
  input logic [3:0][47:0] diff_accumulator,
  // fill term, rate-step sum and clamp
  input logic [3:0][8:0]  fill_level,
  input logic [3:0][8:0]  fill_gain,
  input logic [3:0][31:0] fill_rate_step,
  // common loop filter and strobe generator
  input logic [8:0]       common_gain_p,
  input logic [8:0]       common_gain_i,
  input logic [37:0]      common_proportional,
  input logic [47:0]      common_integral,
  input logic             gen_strobe,
  input logic             gen_strobe_symbol,
  input logic [15:0]      gen_strobe_offset,
  // raw core reset, coefficient commands at the partition ports, and a coefficient access
  // that the register port holds and the core has not acknowledged
  input logic             raw_rst_n,
  input logic [3:0]       part_coef_req,
  input logic             coef_access_pending
);

  localparam int STREAMS = 4;
  localparam int REPORTS = 10;

  // specification, Numbers
  localparam longint RATE_NOMINAL = 64'sd3904515724;
  localparam longint RATE_MIN = 64'sd3650722202;
  localparam longint RATE_MAX = 64'sd4080218931;
  localparam longint STROBE_NOMINAL = 64'sd3498446088;
  localparam longint STROBE_SPAN = 64'sd3498446;
  localparam longint OFFSET_SCALE = 64'sd73143;

  // checks, for the counts
  localparam int R9_RATE = 0;
  localparam int R9_STROBE = 1;
  localparam int S2 = 2;
  localparam int S3 = 3;
  localparam int L3 = 4;
  localparam int WAKE = 5;
  localparam int CHECKS = 6;

  // rising edges of core_clk from the first one that sees core_rst_n high to the one that
  // brings a held coefficient access to the partitions' coef_req
  localparam int WAKE_CYCLE = 8;
  localparam int WAKE_SPAN = 64;

  int unsigned failures [CHECKS] = '{default: 0};
  int unsigned cycles = 0;
  int unsigned symbols = 0;
  int unsigned rate_changes = 0;
  int unsigned strobes = 0;
  longint lowest_rate = RATE_MAX;
  longint highest_rate = RATE_MIN;

  function automatic longint sx(input logic [63:0] value, input int width);
    longint shifted;
    shifted = longint'(value << (64 - width));
    return shifted >>> (64 - width);
  endfunction

  function automatic longint clamp(input longint value, input longint low, input longint high);
    return value < low ? low : value > high ? high : value;
  endfunction

  task automatic fail(input int check, input string text);
    string name;
    case (check)
      R9_RATE: name = "R9 rate-step path";
      R9_STROBE: name = "R9 strobe path";
      S2: name = "S2 differential sum";
      S3: name = "S3 rate-step clamp";
      L3: name = "L3 integrator sum";
      default: name = "wake after a core reset";
    endcase
    failures[check]++;
    if (failures[check] <= REPORTS)
      $error("%0.3f ns, loop check %s: %s", $realtime, name, text);
  endtask

  // resets are counted where they fall, so that a pulse between two samples is seen too
  int unsigned resets_seen = 0;
  int unsigned resets_taken = 0;
  bit armed = 1'b0;
  bit previous_ok = 1'b0;
  bit models_ok = 1'b0;

  always @(negedge rst_n)
    resets_seen++;

  // values of the previous sample
  logic [3:0][11:0] last_out_i;
  logic [3:0][11:0] last_out_q;
  logic [3:0]       last_out_valid;
  logic [3:0]       last_out_symbol;
  logic [3:0][31:0] last_fill_rate_step;
  logic [3:0][31:0] last_part_rate_step;
  logic [3:0]       last_steer_down;
  logic [3:0]       last_steer_up;
  logic             last_gen_strobe;
  logic             last_gen_strobe_symbol;
  logic [15:0]      last_gen_strobe_offset;

  // models of the registers on the paths, as they stand after the next rising edge
  // detector: previous sample and products (stage 1), previous pair and error (stage 2)
  longint det_previous_i [STREAMS];
  longint det_previous_q [STREAMS];
  longint det_product_i [STREAMS];
  longint det_product_q [STREAMS];
  bit     det_product_valid [STREAMS];
  bit     det_product_symbol [STREAMS];
  longint det_previous_pair [STREAMS];
  longint det_model_error [STREAMS];
  bit     det_model_valid [STREAMS];
  // estimator
  bit     est_valid;
  longint est_common;
  longint est_differential [STREAMS];
  logic [3:0] est_in_use;
  bit     est_full;
  bit     diff_full;
  bit     shifted_full;
  bit     rebase;
  longint integrator_sum;
  // loop filters, 0 to 3 differential and 4 common: shifted products (stage 1), outputs (stage 2)
  longint filter_p_shifted [STREAMS + 1];
  longint filter_i_shifted [STREAMS + 1];
  bit     filter_shifted_valid [STREAMS + 1];
  longint filter_proportional [STREAMS + 1];
  longint filter_accumulator [STREAMS + 1];
  longint filter_integral [STREAMS + 1];
  // fill term and clamp
  longint fill_product [STREAMS];
  longint fill_term [STREAMS];
  longint clamp_rate_step [STREAMS];
  // strobe accumulator (stage 1) and offset multiply (stage 2)
  longint gen_residue;
  bit     gen_carry;
  bit     gen_symbol_phase;
  bit     gen_carry_symbol;
  bit     gen_model_strobe;
  bit     gen_model_symbol;
  longint gen_model_offset;

  task automatic reset_models();
    for (int stream = 0; stream < STREAMS; stream++) begin
      det_previous_i[stream] = 0;
      det_previous_q[stream] = 0;
      det_product_i[stream] = 0;
      det_product_q[stream] = 0;
      det_product_valid[stream] = 1'b0;
      det_product_symbol[stream] = 1'b0;
      det_previous_pair[stream] = 0;
      det_model_error[stream] = 0;
      det_model_valid[stream] = 1'b0;
      est_differential[stream] = 0;
      fill_product[stream] = 0;
      fill_term[stream] = 0;
      clamp_rate_step[stream] = RATE_NOMINAL;
    end
    est_valid = 1'b0;
    est_common = 0;
    est_in_use = 4'hF;
    est_full = 1'b1;
    diff_full = 1'b1;
    shifted_full = 1'b1;
    rebase = 1'b0;
    integrator_sum = 0;
    for (int filter = 0; filter <= STREAMS; filter++) begin
      filter_p_shifted[filter] = 0;
      filter_i_shifted[filter] = 0;
      filter_shifted_valid[filter] = 1'b0;
      filter_proportional[filter] = 0;
      filter_accumulator[filter] = 0;
      filter_integral[filter] = 0;
    end
    gen_residue = 0;
    gen_carry = 1'b0;
    gen_symbol_phase = 1'b0;
    gen_carry_symbol = 1'b0;
    gen_model_strobe = 1'b0;
    gen_model_symbol = 1'b0;
    gen_model_offset = 0;
  endtask

  // a loop filter: gain is mantissa[3:0] times 2^(shift[8:4] - 16)
  task automatic advance_filter(input int filter, input int width, input longint error, input logic [8:0] gain_p,
                                input logic [8:0] gain_i, input bit input_valid, input bit integrating);
    if (filter_shifted_valid[filter]) begin
      filter_proportional[filter] = sx(64'(filter_p_shifted[filter] >>> 16), width + 20);
      if (integrating)
        filter_accumulator[filter] = sx(64'(filter_accumulator[filter] + filter_i_shifted[filter]), 48);
      filter_integral[filter] = filter_accumulator[filter] >>> 16;
    end
    filter_shifted_valid[filter] = input_valid;
    if (input_valid) begin
      filter_p_shifted[filter] = sx(64'((error * longint'(gain_p[3:0])) <<< gain_p[8:4]), width + 36);
      filter_i_shifted[filter] = sx(64'((error * longint'(gain_i[3:0])) <<< gain_i[8:4]), 48);
    end
  endtask

  task automatic check_filter(input int filter, input int check, input string name, input logic [63:0] proportional,
                              input int width, input logic [47:0] integral);
    if (sx(proportional, width + 20) != filter_proportional[filter])
      fail(check, $sformatf("%s proportional term is %0d, the loop filter of the estimate two cycles earlier gives %0d",
                            name, sx(proportional, width + 20), filter_proportional[filter]));
    if (sx(64'(integral), 48) != filter_integral[filter])
      fail(check, $sformatf("%s integral term is %0d, the loop filter of the estimate two cycles earlier gives %0d",
                            name, sx(64'(integral), 48), filter_integral[filter]));
  endtask

  always @(negedge clk) begin
    bit in_reset;
    bit known;
    longint sum;
    longint pair;
    longint rate;
    bit carry;

    in_reset = rst_n !== 1'b1 || resets_seen != resets_taken;
    resets_taken = resets_seen;
    if (in_reset) begin
      if (rst_n === 1'b0)
        armed = 1'b1;
      reset_models();
      models_ok = 1'b1;
      previous_ok = 1'b0;
    end else if (armed) begin
      cycles++;

      // S2: the differential parts of the streams in use sum to zero
      if (!$isunknown(differential)) begin
        sum = 0;
        for (int stream = 0; stream < STREAMS; stream++)
          if (est_in_use[stream])
            sum += sx(64'(differential[stream]), 19);
        if (sum != 0)
          fail(S2, $sformatf("the differential parts %0d, %0d, %0d, %0d of streams %b in use sum to %0d", sx(64'(differential[0]), 19),
                             sx(64'(differential[1]), 19), sx(64'(differential[2]), 19), sx(64'(differential[3]), 19),
                             est_in_use, sum));
      end

      // L3: one integral gain for the four full-width integrators, so their sum holds while every
      // stream is in use and integrates
      if (!$isunknown(diff_accumulator)) begin
        sum = 0;
        for (int stream = 0; stream < STREAMS; stream++)
          sum += sx(64'(diff_accumulator[stream]), 48);
        if (rebase)
          integrator_sum = sum;
        else if (sum != integrator_sum)
          fail(L3, $sformatf("the differential integrators %0d, %0d, %0d, %0d sum to %0d, and to %0d before with every stream in use",
                             sx(64'(diff_accumulator[0]), 48), sx(64'(diff_accumulator[1]), 48), sx(64'(diff_accumulator[2]), 48),
                             sx(64'(diff_accumulator[3]), 48), sum, integrator_sum));
      end

      // S3: the clamp's output and the top's output register
      for (int stream = 0; stream < STREAMS; stream++) begin
        if (!$isunknown(fill_rate_step[stream])
            && (longint'(fill_rate_step[stream]) < RATE_MIN || longint'(fill_rate_step[stream]) > RATE_MAX))
          fail(S3, $sformatf("stream %0d: the rate-step clamp gives %0d, outside %0d to %0d", stream,
                             fill_rate_step[stream], RATE_MIN, RATE_MAX));
        if (!$isunknown(part_rate_step[stream])) begin
          if (longint'(part_rate_step[stream]) < RATE_MIN || longint'(part_rate_step[stream]) > RATE_MAX)
            fail(S3, $sformatf("stream %0d: the rate step sent to the partition is %0d, outside %0d to %0d", stream,
                               part_rate_step[stream], RATE_MIN, RATE_MAX));
          if (longint'(part_rate_step[stream]) < lowest_rate)
            lowest_rate = longint'(part_rate_step[stream]);
          if (longint'(part_rate_step[stream]) > highest_rate)
            highest_rate = longint'(part_rate_step[stream]);
        end
      end

      if (previous_ok) begin
        // R9, top input register: one cycle from the partition output register
        for (int stream = 0; stream < STREAMS; stream++) begin
          if (!$isunknown({last_out_i[stream], last_out_q[stream], det_sample_i[stream], det_sample_q[stream]})
              && {det_sample_i[stream], det_sample_q[stream]} !== {last_out_i[stream], last_out_q[stream]})
            fail(R9_RATE, $sformatf("stream %0d: the top's input register holds %h %h, the partition output register one cycle earlier %h %h",
                                    stream, det_sample_i[stream], det_sample_q[stream], last_out_i[stream], last_out_q[stream]));
          if (!$isunknown({last_out_valid, last_out_symbol, det_sample_valid[stream], det_sample_symbol[stream]})
              && {det_sample_valid[stream], det_sample_symbol[stream]} !== {|last_out_valid, |(last_out_valid & last_out_symbol)})
            fail(R9_RATE, $sformatf("stream %0d: the detector sees valid and symbol %b%b, the partition output registers one cycle earlier give %b%b",
                                    stream, det_sample_valid[stream], det_sample_symbol[stream], |last_out_valid,
                                    |(last_out_valid & last_out_symbol)));
        end

        // R9, model stages: detector, estimator, loop filters, clamp, strobe accumulator and offset multiply
        if (models_ok) begin
          for (int stream = 0; stream < STREAMS; stream++) begin
            if (det_error_valid[stream] !== det_model_valid[stream] || sx(64'(det_error[stream]), 16) != det_model_error[stream])
              fail(R9_RATE, $sformatf("stream %0d: the detector gives error %0d valid %b, the detector of the top's input registers two cycles earlier gives %0d valid %b",
                                      stream, sx(64'(det_error[stream]), 16), det_error_valid[stream], det_model_error[stream],
                                      det_model_valid[stream]));
            if (sx(64'(differential[stream]), 19) != est_differential[stream])
              fail(R9_RATE, $sformatf("stream %0d: the differential part is %0d, the estimator of the detector outputs one cycle earlier gives %0d",
                                      stream, sx(64'(differential[stream]), 19), est_differential[stream]));
            check_filter(stream, R9_RATE, $sformatf("stream %0d: the differential", stream), 64'(diff_proportional[stream]), 19,
                         diff_integral[stream]);
            if (sx(64'(diff_accumulator[stream]), 48) != filter_accumulator[stream])
              fail(R9_RATE, $sformatf("stream %0d: the differential integrator is %0d, the loop filter of the estimate two cycles earlier gives %0d",
                                      stream, sx(64'(diff_accumulator[stream]), 48), filter_accumulator[stream]));
            if (longint'(fill_rate_step[stream]) != clamp_rate_step[stream])
              fail(R9_RATE, $sformatf("stream %0d: the rate-step sum and clamp give %0d, the loop filter outputs one cycle earlier give %0d",
                                      stream, fill_rate_step[stream], clamp_rate_step[stream]));
          end
          if (estimate_valid !== est_valid || sx(64'(common), 18) != est_common)
            fail(R9_STROBE, $sformatf("the common error is %0d valid %b, the estimator of the detector outputs one cycle earlier gives %0d valid %b",
                                      sx(64'(common), 18), estimate_valid, est_common, est_valid));
          check_filter(STREAMS, R9_STROBE, "the common", 64'(common_proportional), 18, common_integral);
          if ({gen_strobe, gen_strobe_symbol} !== {gen_model_strobe, gen_model_symbol} || longint'(gen_strobe_offset) != gen_model_offset)
            fail(R9_STROBE, $sformatf("the strobe generator gives strobe %b symbol %b offset %0d, its accumulator and offset multiply of the common filter outputs two cycles earlier give %b %b %0d",
                                      gen_strobe, gen_strobe_symbol, gen_strobe_offset, gen_model_strobe, gen_model_symbol,
                                      gen_model_offset));
        end

        // R9, top output registers: one cycle from the clamp and the strobe generator, or a clamp while steered
        for (int stream = 0; stream < STREAMS; stream++) begin
          if (last_steer_down[stream] === 1'b1 || last_steer_up[stream] === 1'b1) begin
            rate = last_steer_down[stream] === 1'b1 ? RATE_MAX : RATE_MIN;
            if (longint'(part_rate_step[stream]) != rate)
              fail(R9_RATE, $sformatf("stream %0d: the partition receives rate step %0d, %0d is due while the stream is steered %s",
                                      stream, part_rate_step[stream], rate, rate == RATE_MAX ? "down" : "up"));
          end else if (!$isunknown({last_fill_rate_step[stream], part_rate_step[stream]})
                       && part_rate_step[stream] !== last_fill_rate_step[stream]) begin
            fail(R9_RATE, $sformatf("stream %0d: the partition receives rate step %0d, the clamp gave %0d one cycle earlier", stream,
                                    part_rate_step[stream], last_fill_rate_step[stream]));
          end
          if (!$isunknown({last_gen_strobe, last_gen_strobe_symbol, last_gen_strobe_offset, part_strobe[stream],
                           part_strobe_symbol[stream], part_strobe_offset[stream]})
              && {part_strobe[stream], part_strobe_symbol[stream], part_strobe_offset[stream]}
                 !== {last_gen_strobe, last_gen_strobe_symbol, last_gen_strobe_offset})
            fail(R9_STROBE, $sformatf("stream %0d: the partition receives strobe %b symbol %b offset %0d, the strobe generator gave %b %b %0d one cycle earlier",
                                      stream, part_strobe[stream], part_strobe_symbol[stream], part_strobe_offset[stream],
                                      last_gen_strobe, last_gen_strobe_symbol, last_gen_strobe_offset));
          if (part_rate_step[stream] !== last_part_rate_step[stream])
            rate_changes++;
        end
        if (part_strobe[0] === 1'b1)
          strobes++;
        if (estimate_valid === 1'b1)
          symbols++;
      end

      // advance the models on this sample, as the rising edge will
      known = !$isunknown({det_sample_valid, det_sample_symbol, det_sample_i, det_sample_q, det_active, det_error,
                           det_error_valid, estimate_valid, common, differential, diff_gain_p, diff_gain_i,
                           diff_proportional, diff_integral, fill_level, fill_gain, common_gain_p, common_gain_i,
                           common_proportional, common_integral, in_use, own_error, integrate});
      if (!known)
        models_ok = 1'b0;
      if (models_ok) begin
        for (int stream = 0; stream < STREAMS; stream++) begin
          // detector, stage 2: e = p(n) - p(n-1), p(k) = yI[k] yI[k-1] + yQ[k] yQ[k-1], >>> 10
          pair = det_product_i[stream] + det_product_q[stream];
          if (det_product_symbol[stream])
            det_model_error[stream] = det_active[stream] ? (pair - det_previous_pair[stream]) >>> 10 : 0;
          det_model_valid[stream] = det_product_symbol[stream];
          if (det_product_valid[stream])
            det_previous_pair[stream] = pair;
          // detector, stage 1
          det_product_valid[stream] = det_sample_valid[stream];
          det_product_symbol[stream] = det_sample_valid[stream] && det_sample_symbol[stream];
          if (det_sample_valid[stream]) begin
            det_product_i[stream] = sx(64'(det_sample_i[stream]), 12) * det_previous_i[stream];
            det_product_q[stream] = sx(64'(det_sample_q[stream]), 12) * det_previous_q[stream];
            det_previous_i[stream] = sx(64'(det_sample_i[stream]), 12);
            det_previous_q[stream] = sx(64'(det_sample_q[stream]), 12);
          end
        end

        // estimator: ec is the sum of ej over the streams in use, and di = ni ei less the others' ej,
        // ni the count of the others in use and ni ei zero while stream i is steered
        est_valid = det_error_valid[0];
        diff_full = est_full;
        if (det_error_valid[0]) begin
          sum = 0;
          for (int stream = 0; stream < STREAMS; stream++)
            if (in_use[stream])
              sum += sx(64'(det_error[stream]), 16);
          est_common = sum;
          for (int stream = 0; stream < STREAMS; stream++) begin
            longint others_in_use;
            others_in_use = 0;
            for (int other = 0; other < STREAMS; other++)
              if (other != stream && in_use[other])
                others_in_use++;
            est_differential[stream] = (own_error[stream] ? others_in_use * sx(64'(det_error[stream]), 16) : 0)
                                       - (sum - (in_use[stream] ? sx(64'(det_error[stream]), 16) : 0));
          end
          est_in_use = in_use;
          est_full = in_use == 4'hF && own_error == 4'hF;
        end

        // loop filters of the estimator's outputs; an update from an estimate with a stream out of
        // use moves the integrators' sum
        rebase = filter_shifted_valid[0] && (!shifted_full || integrate != 4'hF);
        if (estimate_valid)
          shifted_full = diff_full;
        for (int stream = 0; stream < STREAMS; stream++)
          advance_filter(stream, 19, sx(64'(differential[stream]), 19), diff_gain_p[stream], diff_gain_i[stream], estimate_valid,
                         integrate[stream]);
        advance_filter(STREAMS, 18, sx(64'(common), 18), common_gain_p, common_gain_i, estimate_valid, 1'b1);

        // rate_step_i = clamp(RATE_NOMINAL + Fi - Pi - Ii, RATE_MIN, RATE_MAX), the fill term two stages from the level
        for (int stream = 0; stream < STREAMS; stream++) begin
          clamp_rate_step[stream] = clamp(RATE_NOMINAL + fill_term[stream] - sx(64'(diff_proportional[stream]), 39)
                                          - sx(64'(diff_integral[stream]), 48), RATE_MIN, RATE_MAX);
          fill_term[stream] = (fill_product[stream] <<< fill_gain[stream][8:4]) >>> 16;
          fill_product[stream] = (longint'(fill_level[stream]) - 128) * longint'(fill_gain[stream][3:0]);
        end

        // offset multiply of the residue, then the accumulator of the clamped strobe rate
        gen_model_strobe = gen_carry;
        gen_model_symbol = gen_carry && gen_carry_symbol;
        gen_model_offset = (((gen_residue >> 16) * OFFSET_SCALE) >> 16) & 64'hFFFF;
        rate = clamp(STROBE_NOMINAL + sx(64'(common_proportional), 38) + sx(64'(common_integral), 48),
                     STROBE_NOMINAL - STROBE_SPAN, STROBE_NOMINAL + STROBE_SPAN);
        carry = ((gen_residue + rate) >> 32) != 0;
        gen_residue = (gen_residue + rate) & 64'hFFFF_FFFF;
        if (carry) begin
          gen_carry_symbol = !gen_symbol_phase;
          gen_symbol_phase = !gen_symbol_phase;
        end
        gen_carry = carry;
      end
      previous_ok = 1'b1;
    end

    last_out_i = part_out_i;
    last_out_q = part_out_q;
    last_out_valid = part_out_valid;
    last_out_symbol = part_out_symbol;
    last_fill_rate_step = fill_rate_step;
    last_part_rate_step = part_rate_step;
    last_steer_down = steer_down;
    last_steer_up = steer_up;
    last_gen_strobe = gen_strobe;
    last_gen_strobe_symbol = gen_strobe_symbol;
    last_gen_strobe_offset = gen_strobe_offset;
  end

  // wake after a core reset: no command reaches a partition before WAKE_CYCLE, and a
  // coefficient access held over the reset reaches all four exactly at WAKE_CYCLE
  int unsigned raw_resets_seen = 0;
  int unsigned raw_resets_taken = 0;
  int wake_edge = WAKE_SPAN;
  int pending_edges = 0;
  bit wake_held = 1'b0;
  bit wake_found = 1'b0;
  int unsigned wakes = 0;
  int unsigned held_wakes = 0;
  int earliest_command = -1;

  always @(negedge raw_rst_n)
    raw_resets_seen++;

  always @(posedge clk) begin
    if (raw_rst_n !== 1'b1) begin
      wake_edge = -1;
      pending_edges = coef_access_pending === 1'b1 ? pending_edges + 1 : 0;
    end else begin
      if (wake_edge < 0 || raw_resets_seen != raw_resets_taken) begin
        wake_edge = 0;
        wakes++;
        wake_held = coef_access_pending === 1'b1 && pending_edges >= 2;
        wake_found = 1'b0;
      end else if (wake_edge < WAKE_SPAN) begin
        wake_edge++;
        if (wake_edge <= WAKE_CYCLE && coef_access_pending !== 1'b1)
          wake_held = 1'b0;
      end
      pending_edges = 0;
    end
    raw_resets_taken = raw_resets_seen;
  end

  always @(negedge clk) begin
    if (wake_edge >= 0 && wake_edge < WAKE_SPAN && !wake_found && (|part_coef_req) === 1'b1) begin
      wake_found = 1'b1;
      if (earliest_command < 0 || wake_edge < earliest_command)
        earliest_command = wake_edge;
      if (wake_held)
        held_wakes++;
      if (wake_edge < WAKE_CYCLE)
        fail(WAKE, $sformatf("a coefficient command reaches the partitions %0d cycles after the core reset, none may before cycle %0d",
                             wake_edge, WAKE_CYCLE));
      else if (wake_held && part_coef_req !== 4'hF)
        fail(WAKE, $sformatf("the access held over the core reset reaches partitions %b alone", part_coef_req));
    end
    if (wake_edge == WAKE_CYCLE && wake_held && !wake_found)
      fail(WAKE, $sformatf("the coefficient access held over the core reset has not reached the partitions %0d cycles after it",
                           WAKE_CYCLE));
  end

  final
    $display("LOOP CHECKS %m: %0d cycles, %0d symbols, %0d rate-step changes, %0d strobes, rate steps %0d to %0d, %0d core releases, %0d held accesses, first command at cycle %0d; failed: R9 rate-step %0d, R9 strobe %0d, S2 %0d, S3 %0d, L3 %0d, wake %0d",
             cycles, symbols, rate_changes, strobes, lowest_rate, highest_rate, wakes, held_wakes, earliest_command,
             failures[R9_RATE], failures[R9_STROBE], failures[S2], failures[S3], failures[L3],
             failures[WAKE]);

endmodule

// the partition's side of both paths, bound into asrc_phase
module asrc_loop_checks_stream (
  input logic        core_clk,
  input logic        read_clear,
  input logic        running,
  input logic        empty_slip,
  input logic [31:0] phase,
  // the partition's ports
  input logic [31:0] port_rate_step,
  input logic        port_strobe,
  input logic [15:0] port_strobe_offset,
  // where the strobe meets the phase
  input logic        read_request,
  input logic [7:0]  read_index
);

  localparam int REPORTS = 10;
  localparam longint RATE_MIN = 64'sd3650722202;
  localparam longint RATE_MAX = 64'sd4080218931;

  int unsigned failures [3] = '{default: 0};
  int unsigned samples = 0;
  int unsigned cycles = 0;
  int unsigned adds = 0;
  int unsigned strobes = 0;
  bit cleared = 1'b0;

  // the two previous samples, [0] one cycle earlier
  logic [1:0][31:0] last_rate_step;
  logic [1:0]       last_strobe;
  logic [1:0][15:0] last_strobe_offset;
  logic [1:0]       last_clear;
  logic [31:0]      last_phase;
  logic             last_hold;

  task automatic fail(input int check, input string text);
    string name;
    case (check)
      0: name = "R9 rate-step path";
      1: name = "R9 strobe path";
      default: name = "S3 rate-step clamp";
    endcase
    failures[check]++;
    if (failures[check] <= REPORTS)
      $error("%0.3f ns, loop check %s: %s", $realtime, name, text);
  endtask

  always @(negedge core_clk) begin
    logic [31:0] expected_phase;
    logic [15:0] difference;

    if (read_clear === 1'b1)
      cleared = 1'b1;
    if (samples >= 2 && read_clear === 1'b0 && last_clear === 2'b00) begin
      cycles++;
      // R9 rate-step path: partition input register, then the phase add that uses it
      if (!$isunknown({phase, last_phase, last_hold, last_rate_step[1]})) begin
        expected_phase = last_hold ? 32'd0 : last_phase + last_rate_step[1];
        if (phase !== expected_phase)
          fail(0, $sformatf("phase is %h, expected %h from the rate step %h at the partition port two cycles earlier",
                            phase, expected_phase, last_rate_step[1]));
        if (!last_hold) begin
          adds++;
          // S3: the rate step that the accumulator adds
          if (cleared && (longint'(last_rate_step[1]) < RATE_MIN || longint'(last_rate_step[1]) > RATE_MAX))
            fail(2, $sformatf("the phase accumulator adds %0d, outside %0d to %0d", last_rate_step[1], RATE_MIN, RATE_MAX));
        end
      end
      // R9 strobe path: partition input register, then the phase of the add that the strobe meets
      if (!$isunknown({read_request, last_strobe[1]})) begin
        if (read_request !== last_strobe[1])
          fail(1, $sformatf("read request %b, the strobe at the partition port two cycles earlier %b", read_request, last_strobe[1]));
        if (read_request === 1'b1) begin
          strobes++;
          difference = phase[31:16] - last_strobe_offset[1];
          if (!$isunknown({read_index, phase, last_strobe_offset[1]}) && read_index !== difference[15:8])
            fail(1, $sformatf("phase index %h, expected %h from this cycle's phase %h and the strobe offset %h at the partition port two cycles earlier",
                              read_index, difference[15:8], phase, last_strobe_offset[1]));
        end
      end
    end
    samples++;
    last_rate_step = {last_rate_step[0], port_rate_step};
    last_strobe = {last_strobe[0], port_strobe};
    last_strobe_offset = {last_strobe_offset[0], port_strobe_offset};
    last_clear = {last_clear[0], read_clear !== 1'b0};
    last_phase = phase;
    last_hold = read_clear | ~running | empty_slip;
  end

  final
    $display("LOOP CHECKS %m: %0d cycles, %0d phase adds, %0d strobes; failed: R9 rate-step %0d, R9 strobe %0d, S3 %0d",
             cycles, adds, strobes, failures[0], failures[1], failures[2]);

endmodule

bind asrc_stream asrc_loop_checks_port u_loop_checks_port (
  .rate_step     (rate_step),
  .strobe        (strobe),
  .strobe_symbol (strobe_symbol),
  .strobe_offset (strobe_offset)
);

bind asrc_phase asrc_loop_checks_stream u_loop_checks (
  .core_clk           (core_clk),
  .read_clear         (read_clear),
  .running            (running),
  .empty_slip         (empty_slip),
  .phase              (phase),
  .port_rate_step     (u_loop_checks_port.rate_step),
  .port_strobe        (u_loop_checks_port.strobe),
  .port_strobe_offset (u_loop_checks_port.strobe_offset),
  .read_request       (u_interpolator.read_request),
  .read_index         (u_interpolator.read_index)
);

// The top's taps, gathered where the estimator stands. The upward names are
// resolved in asrc_top. They stand in assignments, one a signal, because the
// project simulator does not resolve them inside a concatenation of a port
// connection.
module asrc_loop_checks_taps (
  input logic        clk,
  input logic        rst_n,
  input logic        estimate_valid,
  input logic [17:0] common,
  input logic [18:0] differential0,
  input logic [18:0] differential1,
  input logic [18:0] differential2,
  input logic [18:0] differential3
);

  logic [3:0][11:0] part_out_i;
  logic [3:0][11:0] part_out_q;
  logic [3:0]       part_out_valid;
  logic [3:0]       part_out_symbol;
  logic [3:0][31:0] part_rate_step;
  logic [3:0]       part_strobe;
  logic [3:0]       part_strobe_symbol;
  logic [3:0][15:0] part_strobe_offset;
  logic [3:0]       det_sample_valid;
  logic [3:0]       det_sample_symbol;
  logic [3:0][11:0] det_sample_i;
  logic [3:0][11:0] det_sample_q;
  logic [3:0]       det_active;
  logic [3:0][15:0] det_error;
  logic [3:0]       det_error_valid;
  logic [3:0][8:0]  diff_gain_p;
  logic [3:0][8:0]  diff_gain_i;
  logic [3:0][38:0] diff_proportional;
  logic [3:0][47:0] diff_integral;
  logic [3:0][47:0] diff_accumulator;
  logic [3:0][8:0]  fill_level;
  logic [3:0][8:0]  fill_gain;
  logic [3:0][31:0] fill_rate_step;
  logic             raw_rst_n;
  logic [3:0]       part_coef_req;
  logic             coef_access_pending;
  logic [3:0]       in_use;
  logic [3:0]       own_error;
  logic [3:0]       integrate;
  logic [3:0]       steer_down;
  logic [3:0]       steer_up;

  // partition ports: the output registers, and the top's output registers as the partitions see them
  assign part_out_i[0] = u_stream0.out_i;
  assign part_out_q[0] = u_stream0.out_q;
  assign part_out_valid[0] = u_stream0.out_valid;
  assign part_out_symbol[0] = u_stream0.out_symbol;
  assign part_rate_step[0] = u_stream0.rate_step;
  assign part_strobe[0] = u_stream0.strobe;
  assign part_strobe_symbol[0] = u_stream0.strobe_symbol;
  assign part_strobe_offset[0] = u_stream0.strobe_offset;
  assign part_out_i[1] = u_stream1.out_i;
  assign part_out_q[1] = u_stream1.out_q;
  assign part_out_valid[1] = u_stream1.out_valid;
  assign part_out_symbol[1] = u_stream1.out_symbol;
  assign part_rate_step[1] = u_stream1.rate_step;
  assign part_strobe[1] = u_stream1.strobe;
  assign part_strobe_symbol[1] = u_stream1.strobe_symbol;
  assign part_strobe_offset[1] = u_stream1.strobe_offset;
  assign part_out_i[2] = u_stream2.out_i;
  assign part_out_q[2] = u_stream2.out_q;
  assign part_out_valid[2] = u_stream2.out_valid;
  assign part_out_symbol[2] = u_stream2.out_symbol;
  assign part_rate_step[2] = u_stream2.rate_step;
  assign part_strobe[2] = u_stream2.strobe;
  assign part_strobe_symbol[2] = u_stream2.strobe_symbol;
  assign part_strobe_offset[2] = u_stream2.strobe_offset;
  assign part_out_i[3] = u_stream3.out_i;
  assign part_out_q[3] = u_stream3.out_q;
  assign part_out_valid[3] = u_stream3.out_valid;
  assign part_out_symbol[3] = u_stream3.out_symbol;
  assign part_rate_step[3] = u_stream3.rate_step;
  assign part_strobe[3] = u_stream3.strobe;
  assign part_strobe_symbol[3] = u_stream3.strobe_symbol;
  assign part_strobe_offset[3] = u_stream3.strobe_offset;

  // core reset as the partitions receive it raw, coefficient commands, and the register port's request
  assign raw_rst_n = u_stream0.core_rst_n;
  assign part_coef_req[0] = u_stream0.coef_req;
  assign part_coef_req[1] = u_stream1.coef_req;
  assign part_coef_req[2] = u_stream2.coef_req;
  assign part_coef_req[3] = u_stream3.coef_req;
  assign coef_access_pending = u_reg_port.request & ~u_reg_port.acknowledge & u_reg_port.access_addr[11];

  // streams in use
  assign in_use = u_stream_use.in_use;
  assign own_error = u_stream_use.tracking;
  assign integrate = u_stream_use.integrate;
  assign steer_down = u_stream_use.steer_down;
  assign steer_up = u_stream_use.steer_up;

  // timing-error detectors: the top's input registers at their inputs, and their outputs
  assign det_sample_valid[0] = g_detect[0].u_detector.sample_valid;
  assign det_sample_symbol[0] = g_detect[0].u_detector.sample_symbol;
  assign det_sample_i[0] = g_detect[0].u_detector.sample_i;
  assign det_sample_q[0] = g_detect[0].u_detector.sample_q;
  assign det_active[0] = g_detect[0].u_detector.active;
  assign det_error[0] = g_detect[0].u_detector.error;
  assign det_error_valid[0] = g_detect[0].u_detector.error_valid;
  assign det_sample_valid[1] = g_detect[1].u_detector.sample_valid;
  assign det_sample_symbol[1] = g_detect[1].u_detector.sample_symbol;
  assign det_sample_i[1] = g_detect[1].u_detector.sample_i;
  assign det_sample_q[1] = g_detect[1].u_detector.sample_q;
  assign det_active[1] = g_detect[1].u_detector.active;
  assign det_error[1] = g_detect[1].u_detector.error;
  assign det_error_valid[1] = g_detect[1].u_detector.error_valid;
  assign det_sample_valid[2] = g_detect[2].u_detector.sample_valid;
  assign det_sample_symbol[2] = g_detect[2].u_detector.sample_symbol;
  assign det_sample_i[2] = g_detect[2].u_detector.sample_i;
  assign det_sample_q[2] = g_detect[2].u_detector.sample_q;
  assign det_active[2] = g_detect[2].u_detector.active;
  assign det_error[2] = g_detect[2].u_detector.error;
  assign det_error_valid[2] = g_detect[2].u_detector.error_valid;
  assign det_sample_valid[3] = g_detect[3].u_detector.sample_valid;
  assign det_sample_symbol[3] = g_detect[3].u_detector.sample_symbol;
  assign det_sample_i[3] = g_detect[3].u_detector.sample_i;
  assign det_sample_q[3] = g_detect[3].u_detector.sample_q;
  assign det_active[3] = g_detect[3].u_detector.active;
  assign det_error[3] = g_detect[3].u_detector.error;
  assign det_error_valid[3] = g_detect[3].u_detector.error_valid;

  // differential loop filters, fill term, rate-step sum and clamp
  assign diff_gain_p[0] = g_rate[0].u_filter.gain_proportional;
  assign diff_gain_i[0] = g_rate[0].u_filter.gain_integral;
  assign diff_proportional[0] = g_rate[0].u_filter.proportional;
  assign diff_integral[0] = g_rate[0].u_filter.integral;
  assign diff_accumulator[0] = g_rate[0].u_filter.accumulator;
  assign fill_level[0] = g_rate[0].u_fill.fifo_level;
  assign fill_gain[0] = g_rate[0].u_fill.gain_fill;
  assign fill_rate_step[0] = g_rate[0].u_fill.rate_step;
  assign diff_gain_p[1] = g_rate[1].u_filter.gain_proportional;
  assign diff_gain_i[1] = g_rate[1].u_filter.gain_integral;
  assign diff_proportional[1] = g_rate[1].u_filter.proportional;
  assign diff_integral[1] = g_rate[1].u_filter.integral;
  assign diff_accumulator[1] = g_rate[1].u_filter.accumulator;
  assign fill_level[1] = g_rate[1].u_fill.fifo_level;
  assign fill_gain[1] = g_rate[1].u_fill.gain_fill;
  assign fill_rate_step[1] = g_rate[1].u_fill.rate_step;
  assign diff_gain_p[2] = g_rate[2].u_filter.gain_proportional;
  assign diff_gain_i[2] = g_rate[2].u_filter.gain_integral;
  assign diff_proportional[2] = g_rate[2].u_filter.proportional;
  assign diff_integral[2] = g_rate[2].u_filter.integral;
  assign diff_accumulator[2] = g_rate[2].u_filter.accumulator;
  assign fill_level[2] = g_rate[2].u_fill.fifo_level;
  assign fill_gain[2] = g_rate[2].u_fill.gain_fill;
  assign fill_rate_step[2] = g_rate[2].u_fill.rate_step;
  assign diff_gain_p[3] = g_rate[3].u_filter.gain_proportional;
  assign diff_gain_i[3] = g_rate[3].u_filter.gain_integral;
  assign diff_proportional[3] = g_rate[3].u_filter.proportional;
  assign diff_integral[3] = g_rate[3].u_filter.integral;
  assign diff_accumulator[3] = g_rate[3].u_filter.accumulator;
  assign fill_level[3] = g_rate[3].u_fill.fifo_level;
  assign fill_gain[3] = g_rate[3].u_fill.gain_fill;
  assign fill_rate_step[3] = g_rate[3].u_fill.rate_step;

  asrc_loop_checks u_checks (
    .clk                 (clk),
    .rst_n               (rst_n),
    .estimate_valid      (estimate_valid),
    .common              (common),
    .differential        ({differential3, differential2, differential1, differential0}),
    .in_use              (in_use),
    .own_error           (own_error),
    .integrate           (integrate),
    .steer_down          (steer_down),
    .steer_up            (steer_up),
    .part_out_i          (part_out_i),
    .part_out_q          (part_out_q),
    .part_out_valid      (part_out_valid),
    .part_out_symbol     (part_out_symbol),
    .part_rate_step      (part_rate_step),
    .part_strobe         (part_strobe),
    .part_strobe_symbol  (part_strobe_symbol),
    .part_strobe_offset  (part_strobe_offset),
    .det_sample_valid    (det_sample_valid),
    .det_sample_symbol   (det_sample_symbol),
    .det_sample_i        (det_sample_i),
    .det_sample_q        (det_sample_q),
    .det_active          (det_active),
    .det_error           (det_error),
    .det_error_valid     (det_error_valid),
    .diff_gain_p         (diff_gain_p),
    .diff_gain_i         (diff_gain_i),
    .diff_proportional   (diff_proportional),
    .diff_integral       (diff_integral),
    .diff_accumulator    (diff_accumulator),
    .fill_level          (fill_level),
    .fill_gain           (fill_gain),
    .fill_rate_step      (fill_rate_step),
    .common_gain_p       (u_common_filter.gain_proportional),
    .common_gain_i       (u_common_filter.gain_integral),
    .common_proportional (u_common_filter.proportional),
    .common_integral     (u_common_filter.integral),
    .gen_strobe          (u_strobe_gen.strobe),
    .gen_strobe_symbol   (u_strobe_gen.strobe_symbol),
    .gen_strobe_offset   (u_strobe_gen.strobe_offset),
    .raw_rst_n           (raw_rst_n),
    .part_coef_req       (part_coef_req),
    .coef_access_pending (coef_access_pending)
  );

endmodule

bind asrc_joint_estimator asrc_loop_checks_taps u_loop_checks (
  .clk            (clk),
  .rst_n          (rst_n),
  .estimate_valid (estimate_valid),
  .common         (common),
  .differential0  (differential0),
  .differential1  (differential1),
  .differential2  (differential2),
  .differential3  (differential3)
);
