ifndef EQUIV
include tools/tools.mk
endif

THREADS ?= 4
KIT_SETTINGS ?= flow/kit.tcl
SLOW_CELL_LIB ?= $(shell echo 'source $(KIT_SETTINGS); puts $$slow_cell_lib' | tclsh)

MUTANT_BUILD ?= build/mutants
MUTANT_BUDGET_S ?= 600
MUTANT_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/asrc_top.json'))['files']))")

# patches in tests/mutants
MUTANT_PROOFS := strobe_below_bit23
# changes a port of its module, so the proof must find the difference
MUTANT_CONTROLS := strobe_residue_bit2

# module and clock of each patch
mutant_strobe_below_bit23 := asrc_strobe_gen clk
mutant_strobe_residue_bit2 := asrc_strobe_gen clk

# job file: $(call mutant_job,folder,reference,module,clock)
define mutant_job
	{ echo "input_paths:"; \
	  echo "  - ['in/$(2).v', 'in/$(2).v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/$(2).v.boxes']"; \
	  echo "verilog_design1_top: '$(3)'"; \
	  echo "verilog_design2_top: '$(3)'"; \
	  echo "liberty_files: ['$(SLOW_CELL_LIB)']"; \
	  echo "coarse_cells: true"; \
	  echo "registers: paired"; \
	  echo "clock: [$(4)]"; \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: $(MUTANT_BUDGET_S)"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: $(2).json"; \
	  echo "log_file: $(2).log"; } > $(1)/$(2).yaml
endef

# proof: $(call mutant_proof,patch,module,clock) writes equivalent, different or undecided
# The mutant's netlist is compared with the mutant's RTL as well as the original, so that a
# pass cannot come from a netlist that lost the mutation.
# The checker refuses links and inputs in its own folder, so it runs in the real folder with inputs below.
define mutant_proof
	rm -rf $(MUTANT_BUILD)/$(1) && mkdir -p $(MUTANT_BUILD)/$(1)/in
	tests/mutants/make_mutant.sh tests/mutants/$(1).patch $(MUTANT_BUILD)/$(1)
	$(SYNTH) ref --top $(2) -o $(MUTANT_BUILD)/$(1)/in/original.v $(MUTANT_RTL) \
	  > $(MUTANT_BUILD)/$(1)/original_ref.log 2>&1 || { tail -20 $(MUTANT_BUILD)/$(1)/original_ref.log; exit 1; }
	$(SYNTH) ref --top $(2) -o $(MUTANT_BUILD)/$(1)/in/mutant.v $(addprefix $(MUTANT_BUILD)/$(1)/,$(MUTANT_RTL)) \
	  > $(MUTANT_BUILD)/$(1)/mutant_ref.log 2>&1 || { tail -20 $(MUTANT_BUILD)/$(1)/mutant_ref.log; exit 1; }
	$(call synthesize,$(2),$(MUTANT_BUILD)/$(1)/in/netlist.v,$(MUTANT_BUILD)/$(1),,$(addprefix $(MUTANT_BUILD)/$(1)/,$(MUTANT_RTL)))
	cp -r $(MUTANT_BUILD)/$(1)/synth_stages $(MUTANT_BUILD)/$(1)/in/stages
	$(call mutant_job,$(MUTANT_BUILD)/$(1),original,$(2),$(3))
	$(call mutant_job,$(MUTANT_BUILD)/$(1),mutant,$(2),$(3))
	cd "$$(realpath $(MUTANT_BUILD)/$(1))" && \
	  for reference in mutant original; do \
	    $(EQUIV) --config $$reference.yaml > $$reference.run 2>&1; echo $$? > $$reference.status; \
	    echo "$(1) against the $$reference RTL: $$(grep -h 'Verdict' $$reference.run | sed 's/.*Verdict: //')"; \
	  done; \
	  if [ "$$(cat mutant.status)" != 0 ]; then echo undecided; \
	  elif [ "$$(cat original.status)" = 0 ]; then echo equivalent; \
	  elif [ "$$(cat original.status)" = 1 ]; then echo different; \
	  else echo undecided; fi > verdict
	@echo "$(1): $$(cat $(MUTANT_BUILD)/$(1)/verdict)"
endef

.PHONY: mutant-equivalence mutant-equivalence-control

$(MUTANT_BUILD)/%/verdict: tests/mutants/%.patch tests/mutants/make_mutant.sh tools/mutant_equivalence.mk $(MUTANT_RTL)
	$(call mutant_proof,$*,$(word 1,$(mutant_$*)),$(word 2,$(mutant_$*)))

mutant-equivalence: $(MUTANT_PROOFS:%=$(MUTANT_BUILD)/%/verdict)
	@for proof in $(MUTANT_PROOFS); do \
	  grep -qx equivalent $(MUTANT_BUILD)/$$proof/verdict || { echo "$$proof is not proved"; exit 1; }; \
	done

# an undecided control fails too
mutant-equivalence-control: $(MUTANT_CONTROLS:%=$(MUTANT_BUILD)/%/verdict)
	@for control in $(MUTANT_CONTROLS); do \
	  grep -qx different $(MUTANT_BUILD)/$$control/verdict || { echo "$$control was not found different"; exit 1; }; \
	done
