SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

TOOL_VERSIONS := $(shell { $(SYNTH) --version; $(PNR) -version; $(EQUIV) --version; } 2>/dev/null | tr '\n' ' ')

# synthesis: $(call synthesize,top,netlist,folder,sdc files,rtl files)
synthesize = THREADS=$(THREADS) $(SYNTH) tools/synth.tcl -top $(1) -netlist $(2) -reports $(3)/reports \
  -stages $(3)/synth_stages -sdc $(4) -rtl $(5) > $(3)/synth.log 2>&1 || { tail -20 $(3)/synth.log; exit 1; }

# layout step: $(call layout,script,log)
layout = $(PNR) -threads $(THREADS) -no_splash -exit -log $(2) $(1) > /dev/null 2>&1 || { tail -20 $(2); exit 1; }

# messages of a layout log that mean an SDC line matched nothing
PNR_UNMATCHED_SDC := STA-036[0-9]|STA-047[0-9]
unmatched_sdc = ! grep -E '$(PNR_UNMATCHED_SDC)' $(1)

# equivalence of a netlist with the RTL: $(call equivalence,top,netlist,folder,rtl files,clocks,removed ports)
# the checker refuses links and inputs in its own folder, so it runs in the real folder with inputs below
EQUIV_BUDGET_S ?= 1800
define equivalence
	rm -rf $(3) && mkdir -p $(3)/in
	$(SYNTH) ref --top $(1) --lib $(SLOW_CELL_LIB) $(foreach lib,$(SLOW_SRAM_LIBS),--lib $(lib)) \
	  $(foreach port,$(6),--remove-port $(port)) -o $(3)/in/ref.v --findings $(3)/ref_findings.txt $(4) \
	  > $(3)/ref.log 2>&1 || { tail -20 $(3)/ref.log; exit 1; }
	python3 scripts/drop_ports.py $(2) $(3)/in/netlist.v $(6)
	cp -r $(dir $(2))synth_stages $(3)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_CELL_LIB) $(SLOW_SRAM_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(5))]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: equivalence.log"; } > $(3)/job.yaml
	cd "$$(realpath $(3))" && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	  tail -5 run.log; test $$status -eq 0
endef
