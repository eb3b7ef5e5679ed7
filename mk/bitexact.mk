# output ports of every bench run, reference RTL against rtl/
# The reference is rtl/ of a revision, taken out with git archive, with the revision's own
# patches from BITEXACT_REF_PATCHES applied, and runs the bench of the working tree. The
# reference is release 1.7's rtl/ (commit 45763a7, release 1.6's RTL), which has no patches;
# release 1.4's function is rtl/ of 0f41347 with BITEXACT_REF_PATCHES=eco/recovery.patch. With BITEXACT_REF_BENCH=yes the
# reference runs the revision's own tb/ as well, so that a changed bench shows where its runs
# depart from the old bench's. BITEXACT_ROOT names another tree whose rtl/ and tb/ are checked
# instead, and the probe is the working tree's on both sides.
BITEXACT_BUILD := build/bitexact
BITEXACT_REF ?= 45763a7742dce3a8758f8b6587a4ea3049cbd320
BITEXACT_REF_PATCHES ?=
BITEXACT_REF_BENCH ?= no
BITEXACT_ROOT ?= .
BITEXACT_REF_TB := $(if $(filter yes,$(BITEXACT_REF_BENCH)),$(BITEXACT_BUILD)/ref/tb,tb)
BITEXACT_BENCH := $(BITEXACT_REF_TB)/asrc_tb.sv tests/bitexact/output_probe.sv
BITEXACT_ROOT_BENCH := $(BITEXACT_ROOT)/tb/asrc_tb.sv tests/bitexact/output_probe.sv

# the sign-off bench's runs and, if BITEXACT_EXTRA is yes, its extra bench's fault runs, whose
# recovery a change of the rule may change
BITEXACT_EXTRA ?= no
BITEXACT_RUNS := $(shell python3 -c "import json, tomllib; \
  runs = json.load(open('designs/$(TOP).json'))['bench']['plusargs']; \
  runs += [run for bench in tomllib.load(open('signoff/$(TOP).common.toml', 'rb'))['extra_bench'] for run in bench['plusargs']] \
    if '$(BITEXACT_EXTRA)' == 'yes' else []; \
  print(' '.join(run.replace(' ', ',') for run in runs))")
bitexact_name = $(subst $(comma),_,$(subst =,-,$(subst +,,$(1))))
BITEXACT_NAMES := $(foreach run,$(BITEXACT_RUNS),$(call bitexact_name,$(run)))
BITEXACT_STATUS := $(foreach side,ref current,$(foreach name,$(BITEXACT_NAMES),$(BITEXACT_BUILD)/$(side)/$(name).status))

$(foreach run,$(BITEXACT_RUNS),$(eval $(foreach side,ref current,$(BITEXACT_BUILD)/$(side)/$(call bitexact_name,$(run)).status): \
  BITEXACT_PLUSARGS := $(subst $(comma),$(space),$(run))))
$(filter $(BITEXACT_BUILD)/ref/%,$(BITEXACT_STATUS)): BITEXACT_INCLUDE := $(BITEXACT_REF_TB)
$(filter $(BITEXACT_BUILD)/current/%,$(BITEXACT_STATUS)): BITEXACT_INCLUDE := $(BITEXACT_ROOT)/tb

.PHONY: bit-exact bitexact-compare bitexact-sources

# The runs gain little from threads of their own, so they run single-threaded side by side,
# as many at a time as THREADS allows, and three at most.
BITEXACT_JOBS ?= $(shell echo $$(( $(THREADS) < 3 ? $(THREADS) : 3 )))
bit-exact:
	@$(MAKE) --no-print-directory -j $(BITEXACT_JOBS) bitexact-compare

bitexact-sources:
	@$(sim_present)
	@test -n "$(BITEXACT_RUNS)" || { echo "bit-exact check: no bench runs found"; exit 1; }
	@rm -rf $(BITEXACT_BUILD) && mkdir -p $(BITEXACT_BUILD)/ref $(BITEXACT_BUILD)/current
	@git archive -o $(BITEXACT_BUILD)/ref.tar $(BITEXACT_REF) rtl $(if $(filter yes,$(BITEXACT_REF_BENCH)),tb) \
	  || { echo "bit-exact check: no rtl/$(if $(filter yes,$(BITEXACT_REF_BENCH)), or tb/) at $(BITEXACT_REF)"; exit 1; }
	@tar -xf $(BITEXACT_BUILD)/ref.tar -C $(BITEXACT_BUILD)/ref
	@for patch in $(BITEXACT_REF_PATCHES); do \
	  git show $(BITEXACT_REF):$$patch > $(BITEXACT_BUILD)/ref.patch || { echo "bit-exact check: no $$patch at $(BITEXACT_REF)"; exit 1; }; \
	  patch --batch --quiet -p1 -d $(BITEXACT_BUILD)/ref < $(BITEXACT_BUILD)/ref.patch || { echo "bit-exact check: $$patch does not apply"; exit 1; }; \
	done
	@$(call need_files,bit-exact check,$(addprefix $(BITEXACT_BUILD)/ref/,$(TOP_RTL)) $(addprefix $(BITEXACT_ROOT)/,$(TOP_RTL)) \
	  $(KIT_MODELS) $(BITEXACT_BENCH) $(BITEXACT_ROOT_BENCH) tests/cases/coefficients.hex tests/cases/phase_table.hex)
	@printf '%s\n' $(KIT_MODELS) $(addprefix $(BITEXACT_BUILD)/ref/,$(TOP_RTL)) $(BITEXACT_BENCH) > $(BITEXACT_BUILD)/ref/files.f
	@printf '%s\n' $(KIT_MODELS) $(addprefix $(BITEXACT_ROOT)/,$(TOP_RTL)) $(BITEXACT_ROOT_BENCH) > $(BITEXACT_BUILD)/current/files.f
	@echo "bit-exact check: rtl/$(if $(filter yes,$(BITEXACT_REF_BENCH)), and tb/) of $$(git rev-parse --short $(BITEXACT_REF))$(if $(BITEXACT_REF_PATCHES), with $(BITEXACT_REF_PATCHES),) against $(BITEXACT_ROOT)/rtl$(if $(filter yes,$(BITEXACT_REF_BENCH)), and $(BITEXACT_ROOT)/tb), $(words $(BITEXACT_RUNS)) runs"

# one run of one side, which records its exit status and never stops make
$(BITEXACT_STATUS): override THREADS = 1
$(BITEXACT_STATUS): bitexact-sources
	@$(call simulate,$(@D)/files.f,asrc_tb,$(SIM_SEED),$(@:.status=.log),$(call sim_include,$(BITEXACT_INCLUDE)) $(BITEXACT_PLUSARGS) \
	  +period_ns=$(LOOP_PERIOD_NS) +bitexact_out=$(@:.status=.out)); echo $$? > $@

# every side must finish with BENCH PASS and a final line, and every output file must match
# the output files of identical runs are removed, as together they take some 400 MB
bitexact-compare: $(BITEXACT_STATUS)
	@failed=0; \
	for name in $(BITEXACT_NAMES); do \
	  problems=; \
	  for side in ref current; do \
	    run=$(BITEXACT_BUILD)/$$side/$$name; status=$$(cat $$run.status 2>/dev/null); \
	    if [ "$$status" = 124 ]; then problems="$$problems, $$side stopped after $(SIM_TIMEOUT_S) s"; \
	    elif [ "$$status" != 0 ]; then problems="$$problems, $$side exit $${status:-unknown}"; fi; \
	    if ! grep -q '^BENCH PASS' $$run.log 2>/dev/null || grep -q 'BENCH FAIL' $$run.log; then \
	      problems="$$problems, $$side without BENCH PASS"; fi; \
	    if ! grep -q '^final ' $$run.out 2>/dev/null; then problems="$$problems, $$side wrote no final outputs"; fi; \
	  done; \
	  files=$$(cd $(BITEXACT_BUILD) && ls ref/$$name.out* current/$$name.out* 2>/dev/null | sed 's|^[a-z]*/||' | sort -u); \
	  differing=; \
	  for file in $$files; do \
	    cmp -s $(BITEXACT_BUILD)/ref/$$file $(BITEXACT_BUILD)/current/$$file 2>/dev/null || differing="$$differing $$file"; \
	  done; \
	  if [ -z "$$problems" ] && [ -z "$$differing" ]; then \
	    echo "bit-exact $$name: identical, $$(echo $$files | wc -w) files, $$(cat $(BITEXACT_BUILD)/ref/$$name.out* | wc -l) lines"; \
	    rm -f $(BITEXACT_BUILD)/ref/$$name.out* $(BITEXACT_BUILD)/current/$$name.out*; \
	    continue; \
	  fi; \
	  failed=1; \
	  echo "bit-exact $$name: FAILED$${problems:+$$problems}$${differing:+, differing:$$differing}"; \
	  for side in ref current; do \
	    grep -m 3 'rror\|BENCH FAIL' $(BITEXACT_BUILD)/$$side/$$name.log 2>/dev/null | cut -c1-160 | sed "s/^/  $$side: /"; \
	  done; \
	  for file in $$differing; do \
	    ref=$(BITEXACT_BUILD)/ref/$$file; current=$(BITEXACT_BUILD)/current/$$file; \
	    line=$$(cmp $$ref $$current 2>&1 | sed -n 's/.*line \([0-9]*\).*/\1/p'); \
	    if cmp $$ref $$current 2>&1 | grep -q EOF; then line=$$((line + 1)); fi; \
	    cycle=$$({ sed -n "$${line}p" $$ref; sed -n "$${line}p" $$current; } | awk '{ c = $$1 == "final" ? $$2 : $$1; \
	      if (c ~ /^[0-9]+$$/ && (first == "" || c + 0 < first + 0)) first = c } END { print first }'); \
	    echo "  $$file: first difference at line $$line, core_clk cycle $${cycle:-unknown}$${cycle:+ ($$(echo $$cycle | awk '{ printf "%.1f", $$1 * $(LOOP_PERIOD_NS) }') ns of core_clk)}"; \
	  done; \
	  for file in $$differing; do \
	    diff $(BITEXACT_BUILD)/ref/$$file $(BITEXACT_BUILD)/current/$$file 2>&1 | head -n 8 | cut -c1-200 | sed 's/^/  /'; \
	    break; \
	  done; \
	done; \
	test $$failed -eq 0 || { echo "bit-exact check FAILED"; exit 1; }
	@echo "bit-exact check passed: $(words $(BITEXACT_NAMES)) runs identical on the output ports"
