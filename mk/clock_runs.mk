# bench and fault runs at other clocks
# grade-runs runs each at GRADE_PLUSARGS and needs every run to pass, with the workload's
# output rate within GRADE_MSPS. scaled-runs runs each with every clock and bench time scaled
# by SCALED_PLUSARGS against the same run at the standard clocks, and needs the output ports to
# match cycle by cycle.
CLOCK_BUILD := build/clock_runs
CLOCK_BENCH := tb/asrc_tb.sv tests/bitexact/output_probe.sv
CLOCK_RUNS := $(shell python3 -c "import json, tomllib; \
  runs = json.load(open('designs/$(TOP).json'))['bench']['plusargs']; \
  runs += [run for bench in tomllib.load(open('signoff/$(TOP).common.toml', 'rb'))['extra_bench'] for run in bench['plusargs']]; \
  print(' '.join(run.replace(' ', ',') for run in runs))")
clock_name = $(subst $(comma),_,$(subst =,-,$(subst +,,$(1))))
CLOCK_NAMES := $(foreach run,$(CLOCK_RUNS),$(call clock_name,$(run)))

# speed grade F: every clock but cfg_clk 1.1 times faster, the converters at their nominal
# 137.5 MHz before each run's ppm
GRADE_PLUSARGS ?= +period_ns=6.611 +sample_period_ns=7.2727
GRADE_MSPS ?= 123.1:123.3
GRADE_WORKLOAD := test-workload

# The converters follow core_clk at the standard ratio (7.27283 ns) when no +sample_period_ns
# is given, which keeps the scaled runs an exact image of the standard run.
SCALED_PLUSARGS ?= +period_ns=6.6109090909 +cfg_scale=0.9090909091

GRADE_STATUS := $(foreach name,$(CLOCK_NAMES),$(CLOCK_BUILD)/grade/$(name).status)
SCALED_STATUS := $(foreach side,standard scaled,$(foreach name,$(CLOCK_NAMES),$(CLOCK_BUILD)/$(side)/$(name).status))

$(foreach run,$(CLOCK_RUNS),$(eval $(foreach side,grade standard scaled,$(CLOCK_BUILD)/$(side)/$(call clock_name,$(run)).status): \
  CLOCK_RUN := $(subst $(comma),$(space),$(run))))
$(CLOCK_BUILD)/grade/%.status: CLOCK_OPTIONS = $(GRADE_PLUSARGS)
$(CLOCK_BUILD)/standard/%.status: CLOCK_OPTIONS = +period_ns=$(LOOP_PERIOD_NS)
$(CLOCK_BUILD)/scaled/%.status: CLOCK_OPTIONS = $(SIM_FINE_TIME) $(SCALED_PLUSARGS)

.PHONY: grade-runs grade-check grade-sources scaled-runs scaled-compare scaled-sources

# single-threaded runs side by side, as many as THREADS allows
CLOCK_JOBS ?= $(THREADS)

grade-runs:
	@$(MAKE) --no-print-directory -j $(CLOCK_JOBS) grade-check

scaled-runs:
	@$(MAKE) --no-print-directory -j $(CLOCK_JOBS) scaled-compare

# sources: $(call clock_sources,sides)
define clock_sources
	@$(sim_present)
	@test -n "$(CLOCK_RUNS)" || { echo "clock runs: no bench runs found"; exit 1; }
	@$(call need_files,clock runs,$(TOP_RTL) $(KIT_MODELS) $(CLOCK_BENCH) tests/cases/coefficients.hex tests/cases/phase_table.hex)
	@rm -rf $(addprefix $(CLOCK_BUILD)/,$(1)) && mkdir -p $(addprefix $(CLOCK_BUILD)/,$(1))
	@printf '%s\n' $(KIT_MODELS) $(TOP_RTL) $(CLOCK_BENCH) > $(CLOCK_BUILD)/files.f
endef

grade-sources:
	$(call clock_sources,grade)
	@echo "grade runs: $(words $(CLOCK_RUNS)) runs at $(GRADE_PLUSARGS), workload output rate $(GRADE_MSPS) MS/s"

scaled-sources:
	$(call clock_sources,standard scaled)
	@echo "scaled runs: $(words $(CLOCK_RUNS)) runs at the standard clocks and at $(SCALED_PLUSARGS)"

# one run, which records its exit status and never stops make
$(GRADE_STATUS) $(SCALED_STATUS): override THREADS = 1
$(GRADE_STATUS): grade-sources
$(SCALED_STATUS): scaled-sources
$(GRADE_STATUS) $(SCALED_STATUS):
	@$(call simulate,$(CLOCK_BUILD)/files.f,asrc_tb,$(SIM_SEED),$(@:.status=.log),$(call sim_include,tb) $(CLOCK_RUN) \
	  $(CLOCK_OPTIONS) +bitexact_out=$(@:.status=.out)); echo $$? > $@

# a run passes with exit 0, BENCH PASS as its last line and no BENCH FAIL
clock_passed = test "$$(cat $(1).status 2>/dev/null)" = 0 && test "$$(tail -n 1 $(1).log)" = "BENCH PASS" \
  && ! grep -q 'BENCH FAIL' $(1).log

grade-check: $(GRADE_STATUS)
	@failed=0; \
	for name in $(CLOCK_NAMES); do \
	  run=$(CLOCK_BUILD)/grade/$$name; \
	  if $(call clock_passed,$$run); then \
	    echo "grade run $$name: passed"; \
	  else \
	    echo "grade run $$name: FAILED (exit $$(cat $$run.status 2>/dev/null), $$(grep -c '^ERROR' $$run.log) errors)"; \
	    grep -m 3 '^ERROR\|rror:' $$run.log | cut -c1-200 | sed 's/^/  /'; failed=1; \
	  fi; \
	done; \
	msps=$$(sed -n 's/^FIGURE output_msps //p' $(CLOCK_BUILD)/grade/$(GRADE_WORKLOAD).log 2>/dev/null); \
	if [ -z "$$msps" ]; then \
	  echo "grade runs: no output_msps from $(GRADE_WORKLOAD)"; failed=1; \
	elif awk -v msps="$$msps" -v range="$(GRADE_MSPS)" \
	  'BEGIN { if (split(range, limit, ":") != 2 || limit[1] == "" || limit[2] == "") exit 2; exit !(msps >= limit[1] && msps <= limit[2]) }'; then \
	  echo "grade runs: output_msps $$msps within $(GRADE_MSPS)"; \
	else \
	  echo "grade runs: output_msps $$msps outside $(GRADE_MSPS)"; failed=1; \
	fi; \
	test $$failed -eq 0 || { echo "grade runs FAILED"; exit 1; }
	@echo "grade runs passed: $(words $(CLOCK_NAMES)) runs at $(GRADE_PLUSARGS)"

# every side must pass and write its final line, and every output file must match
# the output files of identical runs are removed
scaled-compare: $(SCALED_STATUS)
	@failed=0; \
	for name in $(CLOCK_NAMES); do \
	  problems=; \
	  for side in standard scaled; do \
	    run=$(CLOCK_BUILD)/$$side/$$name; \
	    $(call clock_passed,$$run) || problems="$$problems, $$side did not pass (exit $$(cat $$run.status 2>/dev/null))"; \
	    grep -q '^final ' $$run.out 2>/dev/null || problems="$$problems, $$side wrote no final outputs"; \
	  done; \
	  files=$$(cd $(CLOCK_BUILD) && ls standard/$$name.out* scaled/$$name.out* 2>/dev/null | sed 's|^[a-z]*/||' | sort -u); \
	  differing=; \
	  for file in $$files; do \
	    cmp -s $(CLOCK_BUILD)/standard/$$file $(CLOCK_BUILD)/scaled/$$file || differing="$$differing $$file"; \
	  done; \
	  if [ -z "$$problems" ] && [ -z "$$differing" ]; then \
	    echo "scaled run $$name: identical, $$(echo $$files | wc -w) files, $$(cat $(CLOCK_BUILD)/standard/$$name.out* | wc -l) lines"; \
	    rm -f $(CLOCK_BUILD)/standard/$$name.out* $(CLOCK_BUILD)/scaled/$$name.out*; \
	    continue; \
	  fi; \
	  failed=1; \
	  echo "scaled run $$name: FAILED$${problems:+$$problems}$${differing:+, differing:$$differing}"; \
	  for file in $$differing; do \
	    diff $(CLOCK_BUILD)/standard/$$file $(CLOCK_BUILD)/scaled/$$file | head -n 5 | cut -c1-200 | sed 's/^/  /'; \
	    break; \
	  done; \
	done; \
	test $$failed -eq 0 || { echo "scaled runs FAILED"; exit 1; }
	@echo "scaled runs passed: $(words $(CLOCK_NAMES)) runs identical on the output ports, cycle by cycle"
