THREADS ?= 4

comma := ,
empty :=
space := $(empty) $(empty)

include tools/tools.mk

KIT_SETTINGS := flow/kit.tcl
SLOW_CELL_LIB := $(shell echo 'source $(KIT_SETTINGS); puts $$slow_cell_lib' | tclsh)
SLOW_SRAM_LIBS := $(shell echo 'source $(KIT_SETTINGS); puts $$slow_sram_libs' | tclsh)

STREAM := asrc_stream
STREAM_BUILD := build/$(STREAM)
STREAM_SETTINGS := flow/$(STREAM).cfg.tcl
STREAM_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(STREAM).json'))['files']))")
STREAM_SDC := constraints/$(STREAM).func.sdc
STREAM_SDC_ALL := constraints/$(STREAM).sdc constraints/$(STREAM).func.sdc constraints/$(STREAM).shift.sdc
STREAM_CLOCKS := core_clk adc_clk
LAYOUT_COMMON := flow/load.tcl $(KIT_SETTINGS)

export BUILD_DIR = $(STREAM_BUILD)
export DESIGN_SETTINGS = $(STREAM_SETTINGS)
export SDC_FILES = $(STREAM_SDC)

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: FORCE stream-synth stream-floorplan stream-global-place stream-scan stream-place \
  stream-check stream-early stream-eqcheck stream-eqcheck-scan stream-ci-checks ci-stream clean-stream

stream-synth: $(STREAM_BUILD)/synth.v
stream-floorplan: $(STREAM_BUILD)/floorplan.odb
stream-global-place: $(STREAM_BUILD)/global_place.odb
stream-scan: $(STREAM_BUILD)/scan.odb
stream-place: $(STREAM_BUILD)/place.odb $(STREAM_BUILD)/place.png

# content stamps
# a stage runs again when the content of its inputs changes, whatever the dates, because the
# checkout is laid anew: the stamp holds a hash of the inputs and is rewritten only when it changes
settings_section = sed -n '/^\# $(1)$$/,/^$$/p' $(STREAM_SETTINGS)
define content_stamp
	@mkdir -p $(@D)
	@{ echo "$(TOOL_VERSIONS) $(THREADS)"; cat $(1); $(foreach section,$(2),$(call settings_section,$(section));) } \
	  | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F) changed"; fi
endef

$(STREAM_BUILD)/synth.stamp: FORCE
	$(call content_stamp,tools/synth.tcl $(KIT_SETTINGS) $(STREAM_RTL) $(STREAM_SDC_ALL),design)

$(STREAM_BUILD)/floorplan.stamp: $(STREAM_BUILD)/synth.stamp FORCE
	$(call content_stamp,$< scripts/floorplan.py flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl $(LAYOUT_COMMON),design floorplan routing power scan)

$(STREAM_BUILD)/global_place.stamp: $(STREAM_BUILD)/floorplan.stamp FORCE
	$(call content_stamp,$< flow/global_place.tcl flow/constraints.tcl $(STREAM_SDC_ALL) $(LAYOUT_COMMON),routing placement)

$(STREAM_BUILD)/scan.stamp: $(STREAM_BUILD)/global_place.stamp FORCE
	$(call content_stamp,$< flow/scan.tcl flow/scan_stitch.tcl $(LAYOUT_COMMON),scan)

$(STREAM_BUILD)/place.stamp: $(STREAM_BUILD)/scan.stamp FORCE
	$(call content_stamp,$< flow/detail_place.tcl flow/report_timing.tcl flow/constraints.tcl $(STREAM_SDC_ALL) $(LAYOUT_COMMON),routing placement)

# stages
$(STREAM_BUILD)/synth.v: $(STREAM_BUILD)/synth.stamp
	@echo "synthesis of $(STREAM)"
	$(call synthesize,$(STREAM),$@,$(STREAM_BUILD),$(STREAM_SDC),$(STREAM_RTL))
	@grep -h "FLOW-040\|^cells\|^worst" $(STREAM_BUILD)/synth.log

$(STREAM_BUILD)/floorplan.odb: $(STREAM_BUILD)/floorplan.stamp $(STREAM_BUILD)/synth.v
	@echo "floorplan of $(STREAM)"
	python3 scripts/floorplan.py --settings $(KIT_SETTINGS) $(STREAM_SETTINGS) --netlist $(STREAM_BUILD)/synth.v \
	  --outline $(STREAM_BUILD)/outline.tcl --macros $(STREAM_BUILD)/macros.tcl --pins $(STREAM_BUILD)/pins.tcl \
	  --summary $(STREAM_BUILD)/floorplan.json
	NETLIST=$(STREAM_BUILD)/synth.v $(call layout,flow/floorplan.tcl,$(STREAM_BUILD)/floorplan.log)

$(STREAM_BUILD)/global_place.odb: $(STREAM_BUILD)/global_place.stamp $(STREAM_BUILD)/floorplan.odb
	@echo "global placement of $(STREAM)"
	$(call layout,flow/global_place.tcl,$(STREAM_BUILD)/global_place.log)
	@$(call unmatched_sdc,$(STREAM_BUILD)/global_place.log)

$(STREAM_BUILD)/scan.odb: $(STREAM_BUILD)/scan.stamp $(STREAM_BUILD)/global_place.odb
	@echo "scan stitch of $(STREAM)"
	$(call layout,flow/scan.tcl,$(STREAM_BUILD)/scan.log)
	@grep "^scan" $(STREAM_BUILD)/scan.log

$(STREAM_BUILD)/place.odb: $(STREAM_BUILD)/place.stamp $(STREAM_BUILD)/scan.odb
	@echo "detailed placement of $(STREAM)"
	$(call layout,flow/detail_place.tcl,$(STREAM_BUILD)/place.log)
	@grep "^worst setup slack" $(STREAM_BUILD)/place.log
	@cat $(STREAM_BUILD)/reports/place_summary.rpt

$(STREAM_BUILD)/%.png: $(STREAM_BUILD)/%.odb
	LAYOUT_DEF=$(STREAM_BUILD)/$*.def LAYOUT_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit scripts/layout_image.tcl > $(STREAM_BUILD)/$*_image.log 2>&1

# checks
stream-check: $(STREAM_BUILD)/place.odb
	CHECK_DB=$< CHECK_LEGAL=1 $(call layout,flow/check_stream.tcl,$(STREAM_BUILD)/check.log)
	python3 scripts/check_floorplan.py --settings $(KIT_SETTINGS) $(STREAM_SETTINGS) \
	  --def $(STREAM_BUILD)/place.def --netlist $(STREAM_BUILD)/synth.v --legal

stream-early: $(STREAM_BUILD)/scan.odb
	signoff run signoff/$(STREAM).toml --early $(STREAM_BUILD)/scan.def

stream-eqcheck: $(STREAM_BUILD)/synth.v
	$(call equivalence,$(STREAM),$(STREAM_BUILD)/synth.v,$(STREAM_BUILD)/eqcheck_synth,$(STREAM_RTL),$(STREAM_CLOCKS),)

# continuous integration through the scan stitch
ci-stream: stream-ci-checks stream-eqcheck-scan stream-early

stream-ci-checks: $(STREAM_BUILD)/scan.odb
	for mode in func shift; do \
	  CHECK_DB=$(STREAM_BUILD)/scan.odb SDC_FILES=constraints/$(STREAM).$$mode.sdc \
	    $(call layout,flow/check_stream.tcl,$(STREAM_BUILD)/ci_$$mode.log) || exit 1; \
	  $(call unmatched_sdc,$(STREAM_BUILD)/ci_$$mode.log) || exit 1; \
	done
	python3 scripts/check_floorplan.py --settings $(KIT_SETTINGS) $(STREAM_SETTINGS) \
	  --def $(STREAM_BUILD)/scan.def --netlist $(STREAM_BUILD)/synth.v

stream-eqcheck-scan: $(STREAM_BUILD)/scan.odb
	$(call equivalence,$(STREAM),$(STREAM_BUILD)/scan.v,$(STREAM_BUILD)/eqcheck_scan,$(STREAM_RTL),$(STREAM_CLOCKS),scan_out)

clean-stream:
	rm -rf $(STREAM_BUILD)
include flow/top/top.mk

# continuous integration
.PHONY: ci ci-tests ci-function
ci: ci-tests ci-function ci-stream
	@echo "continuous integration passed"

ci-tests:
	python3 -m pytest -q tests

ci-function:
	signoff run signoff/$(STREAM).toml --only lock,design --out build/signoff/ci_$(STREAM)
	signoff run signoff/$(TOP).toml --only lock,design,bench --out build/signoff/ci_$(TOP)
