# converter and symbol offsets over the bench and fault runs at both grades' clocks
# ppm-sweep runs every case of PPM_SWEEP_CASES. ppm-sweep-signoff runs the corners, release 1.5's
# offsets and every case listed in PPM_SWEEP_FAILED. Each needs every case to pass.
PPM_SWEEP_BUILD := build/ppm_sweep
PPM_SWEEP_CASES ?= tests/cases/ppm_sweep.csv
PPM_SWEEP_FAILED ?= tests/cases/ppm_sweep_failed.txt
PPM_SWEEP_BENCH := tb/asrc_tb.sv
PPM_SWEEP_PROBE := tests/ppm_sweep/lock_figures.sv

# single-threaded runs side by side
PPM_SWEEP_JOBS ?= $(THREADS)

.PHONY: ppm-sweep ppm-sweep-signoff ppm-sweep-sources ppm-sweep-check

ppm-sweep:
	@$(MAKE) --no-print-directory ppm-sweep-sources PPM_SWEEP_SET=all
	@$(MAKE) --no-print-directory -j $(PPM_SWEEP_JOBS) ppm-sweep-check PPM_SWEEP_SET=all PPM_SWEEP_RULES=1

ppm-sweep-signoff:
	@$(MAKE) --no-print-directory ppm-sweep-sources PPM_SWEEP_SET=signoff
	@$(MAKE) --no-print-directory -j $(PPM_SWEEP_JOBS) ppm-sweep-check PPM_SWEEP_SET=signoff PPM_SWEEP_RULES=1

PPM_SWEEP_RUNS := $(PPM_SWEEP_BUILD)/$(PPM_SWEEP_SET)

# the case list is checked and its rules written before any run
ppm-sweep-sources:
	@$(sim_present)
	@test -n "$(PPM_SWEEP_SET)" || { echo "ppm sweep: no set given"; exit 1; }
	@$(call need_files,ppm sweep,$(TOP_RTL) $(KIT_MODELS) $(PPM_SWEEP_BENCH) $(PPM_SWEEP_PROBE) $(PPM_SWEEP_CASES) $(PPM_SWEEP_FAILED) \
	  tests/cases/coefficients.hex tests/cases/phase_table.hex)
	@rm -rf $(PPM_SWEEP_RUNS) && mkdir -p $(PPM_SWEEP_RUNS)
	@printf '%s\n' $(KIT_MODELS) $(TOP_RTL) $(PPM_SWEEP_BENCH) $(PPM_SWEEP_PROBE) > $(PPM_SWEEP_RUNS)/files.f
	@python3 scripts/ppm_sweep_cases.py select $(PPM_SWEEP_CASES) --set $(PPM_SWEEP_SET) --failed $(PPM_SWEEP_FAILED) \
	  --runs $(PPM_SWEEP_RUNS) --out $(PPM_SWEEP_RUNS)/cases.mk

ifdef PPM_SWEEP_RULES
include $(PPM_SWEEP_RUNS)/cases.mk
endif

# one run, which records its exit status, its time and the probe's lock figures, and never stops make
$(PPM_SWEEP_RUNS)/%.status: override THREADS = 1
$(PPM_SWEEP_RUNS)/%.status:
	@start=$$(date +%s.%N); \
	$(call simulate,$(PPM_SWEEP_RUNS)/files.f,asrc_tb,$(SIM_SEED),$(@:.status=.log),$(call sim_include,tb) $(PPM_SWEEP_ARGS) \
	  +lock_figures=$(@:.status=.figures)); \
	status=$$?; echo "$$start $$(date +%s.%N)" | awk '{ printf "%.1f\n", $$2 - $$1 }' > $(@:.status=.seconds); \
	echo $$status > $@

ppm-sweep-check: $(foreach name,$(PPM_SWEEP_NAMES),$(PPM_SWEEP_RUNS)/$(name).status)
	@python3 scripts/ppm_sweep_report.py $(PPM_SWEEP_RUNS)
