include tools/sim.mk

CHECKS_BUILD := build/checks

# kit models
KIT_ROOT := $(shell echo 'source $(KIT_SETTINGS); puts $$kit_root' | tclsh)
KIT_SRAM_CELLS := $(shell echo 'source $(KIT_SETTINGS); puts $$sram_cells' | tclsh)
KIT_MODELS := $(KIT_ROOT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_ROOT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT_ROOT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_ROOT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(foreach cell,$(KIT_SRAM_CELLS),$(KIT_ROOT)/sg13g2_sram/verilog/$(cell).v)

# stitched netlists and the stitch records beside them
SCAN_STREAM_NETLIST ?= $(STREAM_BUILD)/scan.v
SCAN_STREAM_RECORD ?= $(STREAM_BUILD)/scan_chains.txt
SCAN_TOP_NETLIST ?= $(TOP_BUILD)/place.v
SCAN_TOP_RECORD ?= $(TOP_BUILD)/scan_chains.txt

XPROP_RTL ?= $(TOP_RTL)
XPROP_BENCH := tests/xprop/xprop_stream_probe.sv tests/xprop/xprop_tb.sv
XPROP_SEEDS ?= 1 2 3

.PHONY: scan-sim scan-sim-stream scan-sim-top xprop-sim

# every file a check reads: $(call need_files,check,files)
need_files = for file in $(2); do test -f $$file || { echo "$(1): $$file is missing"; exit 1; }; done

# scan shift: $(call scan_shift,folder,top,netlists,records)
define scan_shift
	@$(sim_present)
	@$(call need_files,scan shift of $(2),$(3) $(4) $(KIT_MODELS) tests/scan/scan_tb.sv)
	@rm -rf $(1) && mkdir -p $(1)
	@printf '%s\n' $(KIT_MODELS) $(3) tests/scan/scan_tb.sv > $(1)/files.f
	@python3 tests/scan/chains.py --top $(2) $(foreach netlist,$(3),--netlist $(netlist)) \
	  $(foreach model,$(KIT_MODELS),--models $(model)) \
	  --record $(2)=$(firstword $(4)) $(if $(word 2,$(4)),--record $(STREAM)=$(word 2,$(4))) \
	  --include $(1)/chains.svh > $(1)/trace.log; \
	  trace=$$?; grep -v "flops traced" $(1)/trace.log; \
	  test -f $(1)/chains.svh || exit 1; \
	  $(call simulate,$(1)/files.f,scan_tb,$(SIM_SEED),$(1)/sim.log,$(call sim_include,$(1))); \
	  status=$$?; head -n 120 $(1)/sim.log; \
	  if [ $$status -eq 124 ]; then echo "scan shift of $(2): stopped after $(SIM_TIMEOUT_S) s"; fi; \
	  if [ $$trace -ne 0 ] || [ $$status -ne 0 ] || ! grep -q "^scan shift: .* chains passed" $(1)/sim.log; then \
	    echo "scan shift of $(2) FAILED"; exit 1; \
	  fi
endef

scan-sim: scan-sim-stream scan-sim-top

scan-sim-stream:
	$(call scan_shift,$(CHECKS_BUILD)/scan_stream,$(STREAM),$(SCAN_STREAM_NETLIST),$(SCAN_STREAM_RECORD))

# the top's netlist holds the partitions as black boxes, so the partition netlist fills them
scan-sim-top:
	$(call scan_shift,$(CHECKS_BUILD)/scan_top,$(TOP),$(SCAN_TOP_NETLIST) $(SCAN_STREAM_NETLIST),$(SCAN_TOP_RECORD) $(SCAN_STREAM_RECORD))

# four-state resets
xprop-sim:
	@$(sim_present)
	@$(call need_files,four-state reset simulation,$(XPROP_RTL) $(KIT_MODELS) $(XPROP_BENCH) tests/cases/coefficients.hex)
	@rm -rf $(CHECKS_BUILD)/xprop && mkdir -p $(CHECKS_BUILD)/xprop
	@printf '%s\n' $(KIT_MODELS) $(XPROP_RTL) $(XPROP_BENCH) > $(CHECKS_BUILD)/xprop/files.f
	@failed=0; \
	for seed in $(XPROP_SEEDS); do \
	  log=$(CHECKS_BUILD)/xprop/seed$$seed.log; \
	  $(call simulate,$(CHECKS_BUILD)/xprop/files.f,xprop_tb,$$seed,$$log,); \
	  status=$$?; echo "seed $$seed"; \
	  if [ $$(wc -l < $$log) -le 80 ]; then cat $$log; else head -n 60 $$log; echo "..."; tail -n 20 $$log; fi; \
	  if [ $$status -eq 124 ]; then echo "seed $$seed: stopped after $(SIM_TIMEOUT_S) s"; fi; \
	  if [ $$status -ne 0 ] || ! grep -q "^xprop: .* no unknown" $$log; then failed=1; fi; \
	done; \
	test $$failed -eq 0 || { echo "four-state reset simulation FAILED"; exit 1; }

# bench runs with the loop checks bound in
# The sign-off bench may not reach inside the design, so the loop checks run
# here, on every run of the bench, in the simulator.
LOOP_RTL ?= $(TOP_RTL)
LOOP_BENCH := tb/asrc_tb.sv tb/asrc_loop_checks.sv
LOOP_RUNS := $(shell python3 -c "import json; print(' '.join(a.replace(' ', ',') for a in json.load(open('designs/$(TOP).json'))['bench']['plusargs']))")
LOOP_PERIOD_NS := $(shell python3 -c "import json; print(json.load(open('designs/$(TOP).json'))['clocks'][0]['period_ns'])")
# the top's checker and one for each partition
LOOP_CHECKERS := 5

.PHONY: loop-checks
loop-checks:
	@$(sim_present)
	@$(call need_files,loop checks,$(LOOP_RTL) $(KIT_MODELS) $(LOOP_BENCH) tests/cases/coefficients.hex)
	@rm -rf $(CHECKS_BUILD)/loop && mkdir -p $(CHECKS_BUILD)/loop
	@printf '%s\n' $(KIT_MODELS) $(LOOP_RTL) $(LOOP_BENCH) > $(CHECKS_BUILD)/loop/files.f
	@failed=0; \
	for run in $(LOOP_RUNS); do \
	  log=$(CHECKS_BUILD)/loop/$$(echo $$run | tr '+=,' '_-_').log; \
	  $(call simulate,$(CHECKS_BUILD)/loop/files.f,asrc_tb,$(SIM_SEED),$$log,$$(echo $$run | tr ',' ' ') +period_ns=$(LOOP_PERIOD_NS)); \
	  status=$$?; \
	  checkers=$$(grep -c '^LOOP CHECKS' $$log); \
	  misses=$$(grep '^LOOP CHECKS' $$log | grep -c 'failed:.* [1-9]'); \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log \
	    && [ $$checkers -eq $(LOOP_CHECKERS) ] && [ $$misses -eq 0 ]; then \
	    echo "loop checks $$run: passed, $$checkers checkers"; \
	  else \
	    echo "loop checks $$run: FAILED (exit $$status, $$checkers checkers, $$misses with misses)"; \
	    grep -m 5 -i 'error\|LOOP CHECKS\|BENCH' $$log; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0 || { echo "loop checks FAILED"; exit 1; }

# mutants that a bench run must catch: patch:run, the run's options after its test separated by
# commas, with the loop checks bound for the wake and strobe path checks
# Each patched copy of the RTL runs its bench run in the simulator, and the target passes only
# when every run fails and the RTL itself passes the same runs.
KILL_CASES := phase_next_bit8:datapath fifo_write_enable_stuck:datapath coef_index_plus_one:datapath \
  coef_banks_swapped:datapath rate_max_bit12:clamps rate_min_bit12:clamps strobe_high_bit12:clamps \
  write_reset_second_stage:short_resets regs_abandon_ignored:short_resets regs_wake_bit2:handshake \
  home_window_stream3:faults,+stream=3,+start=4000,+first=fast home_window_stream3:short_resets \
  lock_below_stream0:datapath acquire_count_held:short_resets lock_gained_stream3:short_resets \
  fault_start_ignored:short_resets strobe_residue_bit2:clamps access_word_unheld:handshake
KILL_LOOP_CASES := regs_wake_bit2 strobe_residue_bit2
# cases that a run no longer catches, kept and reported as misses; one that is caught again fails
# until it leaves this list
KILL_MISSES :=
KILL_BUILD := $(CHECKS_BUILD)/kills
# the tree whose rtl/ and tb/ the mutants go into, and its file list below it
KILL_ROOT ?= .
KILL_RTL ?= $(TOP_RTL)
KILL_BENCH := $(KILL_ROOT)/tb/asrc_tb.sv
KILL_LOOP_BENCH := $(KILL_ROOT)/tb/asrc_tb.sv $(KILL_ROOT)/tb/asrc_loop_checks.sv

.PHONY: mutant-kills
mutant-kills:
	@$(sim_present)
	@$(call need_files,mutant kills,$(addprefix $(KILL_ROOT)/,$(KILL_RTL)) $(KIT_MODELS) $(KILL_LOOP_BENCH) \
	  $(KILL_ROOT)/tb/asrc_tb_reference.svh $(KILL_ROOT)/tb/asrc_tb_clamps.svh \
	  $(foreach case,$(KILL_CASES),tests/mutants/$(firstword $(subst :, ,$(case))).patch))
	@rm -rf $(KILL_BUILD) && mkdir -p $(KILL_BUILD)
	@failed=0; \
	for case in $(KILL_CASES); do \
	  patch=$${case%%:*}; run=$${case##*:}; \
	  bench="$(KILL_BENCH)"; \
	  case " $(KILL_LOOP_CASES) " in *" $$patch "*) bench="$(KILL_LOOP_BENCH)";; esac; \
	  for copy in rtl $$patch; do \
	    folder=$(KILL_BUILD)/$$patch/$$copy; mkdir -p $$folder; \
	    if [ $$copy = rtl ]; then root=$(KILL_ROOT); else \
	      sh tests/mutants/make_mutant.sh tests/mutants/$$patch.patch $(KILL_BUILD)/$$patch/tree $(KILL_ROOT)/rtl \
	        || { echo "$$patch: patch failed"; failed=1; continue; }; \
	      root=$(KILL_BUILD)/$$patch/tree; fi; \
	    printf '%s\n' $(KIT_MODELS) $(addprefix $$root/,$(KILL_RTL)) $$bench > $$folder/files.f; \
	    $(call simulate,$$folder/files.f,asrc_tb,$(SIM_SEED),$$folder/run.log,$(call sim_include,$(KILL_ROOT)/tb) +test=$$(echo $$run | tr ',' ' ') +period_ns=$(LOOP_PERIOD_NS)); \
	    status=$$?; \
	    misses=$$(grep '^LOOP CHECKS' $$folder/run.log | grep -c 'failed:.* [1-9]'); \
	    if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$folder/run.log && ! grep -q 'BENCH FAIL' $$folder/run.log && [ $$misses -eq 0 ]; then \
	      verdict=passes; else verdict=fails; fi; \
	    if [ $$copy = rtl ] && [ $$verdict = fails ]; then \
	      echo "mutant kills $$patch: the RTL itself fails run $$run"; grep -m 3 'ERROR\|error' $$folder/run.log; failed=1; \
	    elif [ $$copy != rtl ] && [ $$verdict = passes ]; then \
	      case " $(KILL_MISSES) " in \
	        *" $$case "*) echo "mutant kills $$patch: survives run $$run, a listed miss";; \
	        *) echo "mutant kills $$patch: survives run $$run"; failed=1;; \
	      esac; \
	    elif [ $$copy != rtl ]; then \
	      echo "mutant kills $$patch: caught by run $$run: $$(grep -m 1 'ERROR\|LOOP CHECKS.*failed:.* [1-9]\|Error' $$folder/run.log | cut -c1-160)"; \
	      case " $(KILL_MISSES) " in *" $$case "*) echo "mutant kills $$patch: run $$run is listed as a miss"; failed=1;; esac; \
	    fi; \
	  done; \
	done; \
	test $$failed -eq 0 || { echo "mutant kills FAILED"; exit 1; }

# reset-domain crossings on the synthesized netlists, in functional mode
RESET_CROSSING_PORTS := core_rst_n cfg_rst_n adc_rst0_n adc_rst1_n adc_rst2_n adc_rst3_n
RESET_CROSSING_STATIC := test_mode=0 scan_en=0
RESET_FIRST_STAGES := constraints/reset_first_stages.csv
RESET_HELD := constraints/reset_held.csv
RESET_LATE := constraints/reset_late.csv
RESET_CROSSING_NETLISTS ?= $(TOP_BUILD)/synth.v $(STREAM_BUILD)/synth.v

.PHONY: reset-crossings
reset-crossings: $(RESET_CROSSING_NETLISTS)
	@$(call need_files,reset crossings,$(RESET_CROSSING_NETLISTS) $(SLOW_CELL_LIB) $(SLOW_SRAM_LIBS) $(RESET_FIRST_STAGES) $(RESET_HELD) $(RESET_LATE))
	@rm -rf $(CHECKS_BUILD)/reset_crossings && mkdir -p $(CHECKS_BUILD)/reset_crossings
	@python3 scripts/reset_crossings.py --top $(TOP) \
	  $(foreach netlist,$(RESET_CROSSING_NETLISTS),--netlist $(netlist)) \
	  $(foreach library,$(SLOW_CELL_LIB) $(SLOW_SRAM_LIBS),--liberty $(library)) \
	  $(foreach port,$(RESET_CROSSING_PORTS),--reset $(port)) \
	  $(foreach setting,$(RESET_CROSSING_STATIC),--static $(setting)) \
	  --first-stage $(RESET_FIRST_STAGES) --held $(RESET_HELD) --late $(RESET_LATE) --report $(CHECKS_BUILD)/reset_crossings/report.txt \
	  > $(CHECKS_BUILD)/reset_crossings/check.log 2>&1; \
	  status=$$?; \
	  if [ $$(wc -l < $(CHECKS_BUILD)/reset_crossings/check.log) -le 60 ]; then cat $(CHECKS_BUILD)/reset_crossings/check.log; \
	  else head -n 50 $(CHECKS_BUILD)/reset_crossings/check.log; echo "..."; tail -n 5 $(CHECKS_BUILD)/reset_crossings/check.log; fi; \
	  test $$status -eq 0 || { echo "reset crossings FAILED, see $(CHECKS_BUILD)/reset_crossings/report.txt"; exit 1; }
