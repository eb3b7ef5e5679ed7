# converter fault runs of the specification's section Streams in use, with the
# loop checks' period, on copies of rtl/ and tb/ with any patches applied
FAULT_BUILD := build/fault_runs
FAULT_RUNS := +test=faults,+stream=0,+start=22000,+first=fast +test=faults,+stream=2,+start=23311,+first=stop \
  +test=faults,+stream=1,+start=24777,+first=slow +test=faults,+case=slips \
  +test=faults,+case=relock,+stream=2,+start=26000,+first=fast +test=faults,+case=relock,+stream=2,+start=26000,+first=slow \
  +test=faults,+case=relock,+stream=0,+start=26000,+first=fast +test=faults,+case=relock,+stream=0,+start=26000,+first=slow \
  +test=faults,+case=allstop
# offsets of the ppm sweep, separated by underscores because the run lists split at commas
# a stream that locked early left lock during acquisition
FAULT_RUNS += +test=faults,+case=relock,+stream=2,+start=26000,+first=fast,+adc_ppm=-182.5_-182.5_-182.5_-182.5,+symbol_ppm=-100
# a faulted stream's home left behind by the fill term's drift
FAULT_RUNS += +test=faults,+case=slips,+adc_ppm=-200_-200_-200_-200,+symbol_ppm=100
# the home followed a draining level during acquisition
FAULT_RUNS += +test=faults,+case=slips,+adc_ppm=42.5_-13_-177_-87.4,+symbol_ppm=-53
# faults that start as the streams lock, before acquired is set
FAULT_RUNS += +test=faults,+stream=0,+start=4000,+first=fast +test=faults,+stream=2,+start=4000,+first=stop \
  +test=faults,+stream=3,+start=4000,+first=fast

.PHONY: fault-runs fault-model fault-model-signoff

# The reference model's single faults: +2%, -2% and a stopped clock for 10,000 cycles on each
# stream, at the six ppm corners and two start times (144 cases), against the relock bound, on
# the testbench's stimulus, with which the model and the bench lock alike (make model-bench-lock).
FAULT_MODEL_JOBS ?= 4
FAULT_MODEL_STIMULUS ?= bench
fault-model:
	@mkdir -p $(FAULT_BUILD)
	python3 model/fault_runs.py --jobs $(FAULT_MODEL_JOBS) --rules auto --corners --streams 0,1,2,3 --offsets 0,1311 \
	  --kinds ppm:20000,ppm:-20000,stop:0 --fault-cycles 10000 --bound 20000 --stimulus $(FAULT_MODEL_STIMULUS) \
	  --json $(FAULT_BUILD)/model.json $(FAULT_MODEL_ARGS) > $(FAULT_BUILD)/model.log

# In a sign-off, a miss of the bound must stand as the row fault-relock-model of signoff/pending,
# and the row must go once the bound is met.
fault-model-signoff:
	@if $(MAKE) --no-print-directory fault-model; then \
	  if grep -q '^fault-relock-model ' signoff/pending 2>/dev/null; then \
	    echo "fault model: the bound is met, but signoff/pending still lists fault-relock-model"; exit 1; fi; \
	else \
	  grep -q '^fault-relock-model ' signoff/pending 2>/dev/null \
	    || { echo "fault model FAILED, and signoff/pending does not list fault-relock-model"; exit 1; }; \
	  echo "fault model: the bound is missed, open as fault-relock-model in signoff/pending"; \
	fi

# patched copies: $(call fault_sources,folder,patches)
define fault_sources
	@$(sim_present)
	@$(call need_files,fault runs,$(2) $(KIT_MODELS) tests/cases/coefficients.hex tests/cases/phase_table.hex)
	@rm -rf $(1) && mkdir -p $(1)/src
	@cp -r rtl tb $(1)/src/
	@for patch in $(2); do patch --batch --quiet -p1 -d $(1)/src < $$patch || { echo "fault runs: $$patch does not apply"; exit 1; }; done
endef

# the first error of each kind in a log, without its time and figures
fault_reasons = grep '^ERROR' $(1) | grep -v 'output at .* ns (\|mean timing error' | sed 's/^ERROR [0-9.]* ns: //' \
  | awk '{ kind = $$0; gsub(/[0-9.]+/, "N", kind); if (!seen[kind]++) print }' | cut -c1-160 | head -n 6 | sed 's/^/  /'

# every fault run: $(call fault_simulate,folder,rtl files,verdict[,runs]), the verdict pass or fail
define fault_simulate
	@printf '%s\n' $(KIT_MODELS) $(addprefix $(1)/src/,$(2)) $(1)/src/tb/asrc_tb.sv > $(1)/files.f
	@failed=0; \
	for run in $(if $(4),$(4),$(FAULT_RUNS)); do \
	  log=$(1)/$$(echo $$run | tr '+=,' '_-_').log; \
	  $(call simulate,$(1)/files.f,asrc_tb,$(SIM_SEED),$$log,$(call sim_include,$(1)/src/tb) $$(echo $$run | tr ',' ' ') +period_ns=$(LOOP_PERIOD_NS)); \
	  status=$$?; \
	  figures=$$(grep -m 1 '^FAULTS' $$log | sed 's/^FAULTS [^:]*: //'); \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    verdict=pass; \
	  elif [ $$status -le 1 ] && grep -q '^BENCH FAIL' $$log; then \
	    verdict=fail; \
	  else \
	    verdict=broken; \
	  fi; \
	  if [ $$verdict = $(3) ] && [ $(3) = pass ]; then \
	    echo "fault run $$run: passed; $$figures"; \
	  elif [ $$verdict = $(3) ]; then \
	    echo "fault run $$run: failed as it must, $$(grep -m 1 'errors$$' $$log)"; \
	    $(call fault_reasons,$$log); \
	  else \
	    echo "fault run $$run: FAILED (exit $$status, $$(grep -m 1 'BENCH\|errors$$' $$log))"; \
	    test -n "$$figures" && echo "  $$figures"; \
	    if grep -q '^ERROR' $$log; then $(call fault_reasons,$$log); else grep -m 6 'rror' $$log | cut -c1-200; fi; \
	    failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0 || { echo "fault runs FAILED"; exit 1; }
endef

fault-runs:
	$(call fault_sources,$(FAULT_BUILD)/rtl,)
	$(call fault_simulate,$(FAULT_BUILD)/rtl,$(TOP_RTL),pass)

# The bench's relock cases and the reference model on the same stimulus: the model runs once on
# the words that the bench wrote into the FIFOs (the probe's trace) and once on simulate.py's copy
# of the bench's stimulus, and every stream's lock, and the faulted stream's relock, must agree
# within MODEL_BENCH_TOLERANCE cycles (the Loop design document, section Model and testbench).
# On the probe's words every probed flag must agree within the same tolerance, and every timing
# error and level line exactly.
MODEL_BENCH_BUILD := build/model_bench
MODEL_BENCH_RUNS := +test=faults,+case=relock,+stream=2,+start=26000,+first=fast \
  +test=faults,+case=relock,+stream=2,+start=26000,+first=slow
MODEL_BENCH_TOLERANCE ?= 1
MODEL_BENCH_ARGS ?=
# The slip cases: an empty slip, a full slip beyond the fill range, and a stopped converter whose
# FIFO empties. simulate.py has no copy of their stimulus, so they run on the probe's words alone.
# There the model takes every word in the RTL's cycle, so their tolerance is 0, and a refill one
# cycle late can move a relock by thousands of cycles.
MODEL_BENCH_SLIP_RUNS := +test=faults,+case=slips +test=faults,+stream=2,+start=23311,+first=stop
MODEL_BENCH_SLIP_TOLERANCE ?= 0
MODEL_BENCH_TIMEOUT_S ?= 300

# one bench run and the model beside it: $(call model_bench_run,run,bench_lock.py options)
define model_bench_run
name=$$(echo $(1) | tr '+=,' '_-_'); log=$(MODEL_BENCH_BUILD)/$$name.log; \
$(call simulate,$(MODEL_BENCH_BUILD)/files.f,asrc_tb,$(SIM_SEED),$$log,$(call sim_include,$(MODEL_BENCH_BUILD)/rtl/src/tb) \
  $$(echo $(1) | tr ',' ' ') +period_ns=$(LOOP_PERIOD_NS) +lock_trace=$(MODEL_BENCH_BUILD)/$$name.trace); \
status=$$?; \
if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $$log; then \
  echo "model-bench lock $(1): bench FAILED (exit $$status)"; grep -m 4 'rror\|BENCH' $$log | cut -c1-200; failed=1; \
else \
  python3 model/bench_lock.py $(MODEL_BENCH_BUILD)/$$name.trace --log $$log --every-flag $(2) || failed=1; \
fi
endef

.PHONY: model-bench-lock
model-bench-lock: SIM_TIMEOUT_S = $(MODEL_BENCH_TIMEOUT_S)
model-bench-lock:
	$(call fault_sources,$(MODEL_BENCH_BUILD)/rtl,)
	@printf '%s\n' $(KIT_MODELS) $(addprefix $(MODEL_BENCH_BUILD)/rtl/src/,$(TOP_RTL)) $(MODEL_BENCH_BUILD)/rtl/src/tb/asrc_tb.sv \
	  tests/model_bench/lock_probe.sv > $(MODEL_BENCH_BUILD)/files.f
	@failed=0; \
	for run in $(MODEL_BENCH_RUNS); do \
	  $(call model_bench_run,$$run,--tolerance $(MODEL_BENCH_TOLERANCE) $(MODEL_BENCH_ARGS)); \
	done; \
	for run in $(MODEL_BENCH_SLIP_RUNS); do \
	  $(call model_bench_run,$$run,--tolerance $(MODEL_BENCH_SLIP_TOLERANCE) --stimulus trace); \
	done; \
	test $$failed -eq 0 || { echo "model-bench lock check FAILED"; exit 1; }
	@echo "model-bench lock check passed: $(words $(MODEL_BENCH_RUNS)) runs within $(MODEL_BENCH_TOLERANCE) cycles," \
	  "$(words $(MODEL_BENCH_SLIP_RUNS)) slip runs within $(MODEL_BENCH_SLIP_TOLERANCE)"

# The model's fault sets of run fault-model-5 on both stimuli: the 144 single faults of make
# fault-model against the bound, and two converters at +2% together and every converter stopped,
# which lie outside the bound and are reported only. One table gives each set's figures.
# FAULT_MODEL_ARGS reaches every set, for example --release-1.5=lock,home,fault for the old rules.
FAULT_SETS_BUILD := $(FAULT_BUILD)/sets
FAULT_SETS_STIMULI ?= bench model
FAULT_PAIR_ARGS = --jobs $(FAULT_MODEL_JOBS) --rules auto --corners --together $(FAULT_MODEL_ARGS)

.PHONY: fault-model-sets
fault-model-sets:
	@rm -rf $(FAULT_SETS_BUILD) && mkdir -p $(FAULT_SETS_BUILD)
	@failed=0; \
	for stimulus in $(FAULT_SETS_STIMULI); do \
	  rm -f $(FAULT_BUILD)/model.json; \
	  $(MAKE) --no-print-directory fault-model FAULT_MODEL_STIMULUS=$$stimulus 2> $(FAULT_SETS_BUILD)/single_$$stimulus.err || failed=1; \
	  grep -v -e RuntimeWarning -e ' = np\.' $(FAULT_SETS_BUILD)/single_$$stimulus.err; \
	  cp $(FAULT_BUILD)/model.json $(FAULT_SETS_BUILD)/single_$$stimulus.json || failed=1; \
	  python3 model/fault_runs.py $(FAULT_PAIR_ARGS) --streams 1,2 --kinds ppm:20000 --fault-cycles 10000 --stimulus $$stimulus \
	    --json $(FAULT_SETS_BUILD)/two_fast_$$stimulus.json > $(FAULT_SETS_BUILD)/two_fast_$$stimulus.log 2>&1 || failed=1; \
	  python3 model/fault_runs.py $(FAULT_PAIR_ARGS) --streams 0,1,2,3 --kinds stop:0 --fault-cycles 2000 --stimulus $$stimulus \
	    --json $(FAULT_SETS_BUILD)/all_stop_$$stimulus.json > $(FAULT_SETS_BUILD)/all_stop_$$stimulus.log 2>&1 || failed=1; \
	done; \
	python3 model/fault_summary.py --bound 20000 $(foreach stimulus,$(FAULT_SETS_STIMULI),$(addprefix $(FAULT_SETS_BUILD)/,\
	  single_$(stimulus).json two_fast_$(stimulus).json all_stop_$(stimulus).json)) > $(FAULT_SETS_BUILD)/summary.txt || failed=1; \
	cat $(FAULT_SETS_BUILD)/summary.txt; \
	test $$failed -eq 0 || { echo "fault model sets FAILED"; exit 1; }
