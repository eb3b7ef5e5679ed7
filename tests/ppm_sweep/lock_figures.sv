`timescale 1ns/1ps

// With +lock_figures=FILE the probe writes, at the end of the run, each stream's largest
// |a| >> 4 while locked, before and after acquired is set, and for each converter fault of the
// bench (under_fault rising) the cycles until |a| >> 4 reaches 2, 3 and 4 times the lock
// threshold and its peak within FAULT_WINDOW cycles.

module ppm_sweep_lock_figures #(
  parameter int FAULT_WINDOW = 3000,
  parameter int MAX_FAULTS = 16
) (
  input logic        core_clk,
  input logic        core_rst_n,
  input logic [3:0]  locked,
  input logic        acquired,
  input logic [15:0] threshold,
  input logic [15:0] level [4]
);

  int file;
  int cycle = 0;
  int peak_before [4] = '{-1, -1, -1, -1};
  int peak_after [4] = '{-1, -1, -1, -1};
  logic [3:0] fault_before = 4'h0;

  // one record a fault
  int faults = 0;
  int fault_stream [MAX_FAULTS];
  int fault_cycle [MAX_FAULTS];
  int fault_threshold [MAX_FAULTS];
  int fault_reach [MAX_FAULTS][3];
  int fault_peak [MAX_FAULTS];
  int open_fault [4] = '{-1, -1, -1, -1};

  initial begin
    string name;
    if ($value$plusargs("lock_figures=%s", name)) begin
      file = $fopen(name, "w");
      if (file == 0)
        $fatal(1, "lock figures: cannot write %s", name);
    end
  end

  always @(posedge core_rst_n)
    cycle = 0;

  always @(posedge core_clk) begin
    logic [3:0] fault_now;
    cycle++;
    fault_now = $root.asrc_tb.under_fault;

    for (int s = 0; s < 4; s++) begin
      int value;
      int f;
      value = int'(level[s]);

      // locked streams, split at acquired
      if (core_rst_n === 1'b1 && locked[s] === 1'b1) begin
        if (acquired === 1'b1) begin
          if (value > peak_after[s])
            peak_after[s] = value;
        end else if (acquired === 1'b0 && value > peak_before[s]) begin
          peak_before[s] = value;
        end
      end

      // a new fault opens a record
      if (fault_now[s] === 1'b1 && fault_before[s] !== 1'b1) begin
        if (faults == MAX_FAULTS)
          $fatal(1, "lock figures: more than %0d faults", MAX_FAULTS);
        fault_stream[faults] = s;
        fault_cycle[faults] = cycle;
        fault_threshold[faults] = int'(threshold);
        fault_reach[faults] = '{-1, -1, -1};
        fault_peak[faults] = value;
        open_fault[s] = faults;
        faults++;
      end

      f = open_fault[s];
      if (f >= 0) begin
        if (cycle - fault_cycle[f] > FAULT_WINDOW) begin
          open_fault[s] = -1;
        end else begin
          if (value > fault_peak[f])
            fault_peak[f] = value;
          for (int m = 0; m < 3; m++)
            if (fault_reach[f][m] < 0 && value >= (m + 2) * fault_threshold[f])
              fault_reach[f][m] = cycle - fault_cycle[f];
        end
      end
    end
    fault_before = fault_now;
  end

  function automatic string reach_text(input int cycles);
    return cycles < 0 ? "never" : $sformatf("%0d", cycles);
  endfunction

  final
    if (file != 0) begin
      for (int s = 0; s < 4; s++)
        $fdisplay(file, "LOCK FIGURES stream %0d: locked peak %0d before acquired, %0d after", s, peak_before[s],
                  peak_after[s]);
      for (int f = 0; f < faults; f++)
        $fdisplay(file, "LOCK FIGURES fault %0d on stream %0d at cycle %0d, threshold %0d: reaches 2x %s, 3x %s, 4x %s, peak %0d",
                  f, fault_stream[f], fault_cycle[f], fault_threshold[f], reach_text(fault_reach[f][0]),
                  reach_text(fault_reach[f][1]), reach_text(fault_reach[f][2]), fault_peak[f]);
      $fdisplay(file, "LOCK FIGURES end: %0d faults", faults);
      $fclose(file);
    end

endmodule

bind asrc_top ppm_sweep_lock_figures u_ppm_sweep_lock_figures (
  .core_clk   (core_clk),
  .core_rst_n (core_rst_n),
  .locked     (locked),
  .acquired   (u_stream_use.acquired),
  .threshold  (lock_threshold),
  .level      ('{g_detect[0].u_lock.level, g_detect[1].u_lock.level, g_detect[2].u_lock.level,
                 g_detect[3].u_lock.level})
);
