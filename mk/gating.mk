# bench runs with the gating checks bound in
# Behind each clock gate, registers whose gate is closed must already hold their ungated next
# value, and a gate must be closed in the cycles in which the specification has its group hold.
# The checks reach inside the design, so they run here, on the bench runs of the top and its
# fault runs, in the simulator. Each checker reports both kinds on lines of their own.
GATING_BUILD := $(CHECKS_BUILD)/gating
GATING_RTL ?= $(TOP_RTL)
GATING_BENCH := tb/asrc_tb.sv tests/gating/gating_checks.sv
GATING_RUNS ?= $(LOOP_RUNS) $(FAULT_RUNS)
# top, output alignment, streams in use, register block, estimator, four fill controls, lock
# detectors and timing detectors, and in each partition the interpolator and both coefficient banks
GATING_CHECKERS := 29

# one bench run with the checks: $(call gating_run,folder,file list,run), which sets verdict
define gating_run
log=$(1)/$$(echo $(3) | tr '+=,' '_-_').log; \
$(call simulate,$(2),asrc_tb,$(SIM_SEED),$$log,$(call sim_include,tb) $$(echo $(3) | tr ',' ' ') +period_ns=$(LOOP_PERIOD_NS)); \
status=$$?; \
checkers=$$(grep -c '^GATING CHECKS .*: [0-9]* checks, [0-9]* failed$$' $$log); \
holders=$$(grep -c '^GATING HOLD CHECKS .*: [0-9]* checks, [0-9]* failed$$' $$log); \
misses=$$(grep '^GATING CHECKS' $$log | grep -vc ', 0 failed$$'); \
opens=$$(grep '^GATING HOLD CHECKS' $$log | grep -vc ', 0 failed$$'); \
checks=$$(grep '^GATING CHECKS' $$log | awk '{ total += $$(NF-3) } END { print total + 0 }'); \
holds=$$(grep '^GATING HOLD CHECKS' $$log | awk '{ total += $$(NF-3) } END { print total + 0 }'); \
if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log \
  && [ $$checkers -eq $(GATING_CHECKERS) ] && [ $$holders -eq $(GATING_CHECKERS) ] \
  && [ $$misses -eq 0 ] && [ $$opens -eq 0 ]; then verdict=pass; else verdict=fail; fi
endef

.PHONY: gating-checks gating-mutants
gating-checks:
	@$(sim_present)
	@$(call need_files,gating checks,$(GATING_RTL) $(KIT_MODELS) $(GATING_BENCH) tests/cases/coefficients.hex)
	@rm -rf $(GATING_BUILD)/rtl && mkdir -p $(GATING_BUILD)/rtl
	@printf '%s\n' $(KIT_MODELS) $(GATING_RTL) $(GATING_BENCH) > $(GATING_BUILD)/rtl/files.f
	@failed=0; \
	for run in $(GATING_RUNS); do \
	  $(call gating_run,$(GATING_BUILD)/rtl,$(GATING_BUILD)/rtl/files.f,$$run); \
	  if [ $$verdict = pass ]; then \
	    echo "gating checks $$run: passed, $$checkers checkers, $$checks load checks, $$holds hold checks"; \
	  else \
	    echo "gating checks $$run: FAILED (exit $$status, $$checkers and $$holders checkers," \
	      "$$misses with misses, $$opens with open gates)"; \
	    grep -m 5 -i 'error\|GATING.*CHECKS.*[1-9][0-9]* failed\|BENCH' $$log | cut -c1-200; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0 || { echo "gating checks FAILED"; exit 1; }

# mutants of the gate enables: patch:runs, the runs joined by @
# Each patched copy of the RTL runs its chosen runs, and the target passes only when the gating
# checks fail on at least one of them. The first three gate too early or miss a load, and
# align_measure_open holds the alignment's measurement gate open in every cycle.
GATING_MUTANTS := fill_gain_unseen:+test=handshake \
  rate_step_steer_unseen:+test=faults,+stream=0,+start=22000,+first=fast \
  pair_gate_early:+test=datapath \
  align_measure_open:+test=handshake \
  align_measure_stuck:+test=reset_stream
GATING_MUTANT_BUILD := $(GATING_BUILD)/mutants

gating-mutants:
	@$(sim_present)
	@$(call need_files,gating mutants,$(GATING_RTL) $(KIT_MODELS) $(GATING_BENCH) \
	  $(foreach case,$(GATING_MUTANTS),tests/gating/$(firstword $(subst :, ,$(case))).patch))
	@rm -rf $(GATING_MUTANT_BUILD) && mkdir -p $(GATING_MUTANT_BUILD)
	@failed=0; \
	for case in $(GATING_MUTANTS); do \
	  patch=$${case%%:*}; runs=$${case#*:}; folder=$(GATING_MUTANT_BUILD)/$$patch; \
	  sh tests/mutants/make_mutant.sh tests/gating/$$patch.patch $$folder rtl \
	    || { echo "gating mutant $$patch: patch failed"; failed=1; continue; }; \
	  printf '%s\n' $(KIT_MODELS) $(addprefix $$folder/,$(GATING_RTL)) $(GATING_BENCH) > $$folder/files.f; \
	  caught=0; \
	  for run in $$(echo $$runs | tr '@' ' '); do \
	    $(call gating_run,$$folder,$$folder/files.f,$$run); \
	    bench=$$(grep -m 1 '^BENCH' $$log | cut -c1-60); \
	    if [ $$misses -gt 0 ] || [ $$opens -gt 0 ]; then \
	      caught=1; \
	      echo "gating mutant $$patch: caught by run $$run, $$misses checkers with misses," \
	        "$$opens with open gates, $${bench:-no bench verdict}"; \
	      grep -m 1 'gating check' $$log | cut -c1-200; \
	    else \
	      echo "gating mutant $$patch: not caught by run $$run ($$checkers checkers, exit $$status, $${bench:-no bench verdict})"; \
	    fi; \
	  done; \
	  test $$caught -eq 1 || failed=1; \
	done; \
	test $$failed -eq 0 || { echo "gating mutants FAILED"; exit 1; }
