THREADS ?= 4

comma := ,
empty :=
space := $(empty) $(empty)

include tools/tools.mk
include tools/mutant_equivalence.mk

KIT_SETTINGS := flow/kit.tcl
SLOW_CELL_LIB := $(shell echo 'source $(KIT_SETTINGS); puts $$slow_cell_lib' | tclsh)
SLOW_SRAM_LIBS := $(shell echo 'source $(KIT_SETTINGS); puts $$slow_sram_libs' | tclsh)

# speed grade: standard, or fast for grade F, whose builds and sign-off configurations end in _fast
GRADE ?= standard
GRADE_SUFFIX := $(if $(filter-out standard,$(GRADE)),_$(GRADE))
export ASRC_GRADE := $(GRADE)

STREAM := asrc_stream
STREAM_BUILD := build/$(STREAM)$(GRADE_SUFFIX)
STREAM_SETTINGS := flow/$(STREAM).cfg.tcl
STREAM_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(STREAM).json'))['files']))")
STREAM_SDC := constraints/$(STREAM).func.sdc
STREAM_SDC_ALL := constraints/speed_grades.tcl constraints/$(STREAM).sdc constraints/$(STREAM).func.sdc constraints/$(STREAM).shift.sdc
STREAM_CLOCKS := core_clk adc_clk
LAYOUT_COMMON := flow/load.tcl $(KIT_SETTINGS)
ROUTE_COMMON := flow/load_corners.tcl flow/modes.tcl flow/skew.tcl flow/report_stage.tcl flow/spares.tcl $(KIT_SETTINGS)
KIT_PLATFORM := $(shell echo 'source $(KIT_SETTINGS); puts $$kit_platform' | tclsh)
SRAM_LEFS := $(shell echo 'source $(KIT_SETTINGS); puts $$sram_lefs' | tclsh)
TIE_CELLS := $(shell echo 'source $(KIT_SETTINGS); puts "[lindex $$tie_low 0] [lindex $$tie_high 0]"' | tclsh)
CELL_LEFS := $(shell echo 'source $(KIT_SETTINGS); puts "$$tech_lef $$cell_lef"' | tclsh) $(SRAM_LEFS)
CELL_GDS := $(KIT_PLATFORM)/gds/sg13g2_stdcell.gds $(foreach lef,$(SRAM_LEFS),$(subst /lef/,/gds/,$(lef:.lef=.gds)))

export BUILD_DIR = $(STREAM_BUILD)
export DESIGN_SETTINGS = $(STREAM_SETTINGS)
export SDC_FILES = $(STREAM_SDC)
export MODE_SDC_FILES = $(STREAM_SDC) constraints/$(STREAM).shift.sdc

# the partition's stages run on a fixed thread count, whoever calls them, so that its stamps hold
STREAM_THREADS ?= 8
$(STREAM_BUILD)/%: override THREADS = $(STREAM_THREADS)

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: FORCE stream-synth stream-floorplan stream-global-place stream-scan stream-place \
  stream-cts stream-repair stream-global-route stream-route stream-final stream-gds stream-clock-checks stream-signoff stream-signoff-release \
  stream-check stream-early stream-equivalence stream-equivalence-scan stream-ci-checks ci-stream clean-stream

stream-synth: $(STREAM_BUILD)/synth.v
stream-floorplan: $(STREAM_BUILD)/floorplan.odb
stream-global-place: $(STREAM_BUILD)/global_place.odb
stream-scan: $(STREAM_BUILD)/scan.odb
stream-place: $(STREAM_BUILD)/place.odb $(STREAM_BUILD)/place.png
stream-cts: $(STREAM_BUILD)/cts.odb
stream-repair: $(STREAM_BUILD)/repair.odb
stream-global-route: $(STREAM_BUILD)/global_route.odb
stream-route: $(STREAM_BUILD)/route.odb
stream-final: $(STREAM_BUILD)/final.odb $(STREAM_BUILD)/final.png
stream-gds: $(STREAM_BUILD)/final.gds

# content stamps
# a stage runs again when the content of its inputs changes, whatever the dates, because the
# checkout is laid anew: the stamp holds a hash of the inputs and is rewritten only when it changes
settings_section = sed -n '/^\# $(1)$$/,/^$$/p' $(STREAM_SETTINGS)
# the skew schedule counts by its header and the grade's rows, so that one grade's entries leave the other's stamps
SKEW_SCHEDULE := flow/skew_schedule.csv
schedule_rows = sed -n '1p;/^$(GRADE),/p' $(SKEW_SCHEDULE)
define content_stamp
	@mkdir -p $(@D)
	@{ echo "$(TOOL_VERSIONS) $(THREADS) $(GRADE)"; cat $(1); $(foreach section,$(2),$(call settings_section,$(section));) \
	  $(if $(3),$(3);) } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F) changed"; fi
endef

$(STREAM_BUILD)/synth.stamp: FORCE
	$(call content_stamp,tools/synth.tcl $(KIT_SETTINGS) $(STREAM_RTL) $(STREAM_SDC_ALL),design)

$(STREAM_BUILD)/floorplan.stamp: $(STREAM_BUILD)/synth.stamp FORCE
	$(call content_stamp,$< scripts/floorplan.py flow/floorplan.tcl flow/pdn.tcl flow/mesh_straps.tcl flow/scan_swap.tcl $(LAYOUT_COMMON),design floorplan routing power scan)

$(STREAM_BUILD)/global_place.stamp: $(STREAM_BUILD)/floorplan.stamp FORCE
	$(call content_stamp,$< flow/global_place.tcl flow/constraints.tcl $(STREAM_SDC_ALL) $(LAYOUT_COMMON),routing placement)

$(STREAM_BUILD)/scan.stamp: $(STREAM_BUILD)/global_place.stamp FORCE
	$(call content_stamp,$< flow/scan.tcl flow/scan_stitch.tcl flow/spares.tcl $(LAYOUT_COMMON),scan spares)

$(STREAM_BUILD)/place.stamp: $(STREAM_BUILD)/scan.stamp FORCE
	$(call content_stamp,$< flow/detail_place.tcl flow/report_timing.tcl flow/spares.tcl flow/constraints.tcl \
	  $(STREAM_SDC_ALL) $(LAYOUT_COMMON),routing placement)

$(STREAM_BUILD)/cts.stamp: $(STREAM_BUILD)/place.stamp FORCE
	$(call content_stamp,$< flow/cts.tcl $(STREAM_SDC_ALL) $(ROUTE_COMMON),routing clocks,$(schedule_rows))

$(STREAM_BUILD)/repair.stamp: $(STREAM_BUILD)/cts.stamp FORCE
	$(call content_stamp,$< flow/repair.tcl $(STREAM_SDC_ALL) $(ROUTE_COMMON),routing clocks repair)

$(STREAM_BUILD)/global_route.stamp: $(STREAM_BUILD)/repair.stamp FORCE
	$(call content_stamp,$< flow/global_route.tcl $(STREAM_SDC_ALL) $(ROUTE_COMMON),routing clocks antennas)

$(STREAM_BUILD)/route.stamp: $(STREAM_BUILD)/global_route.stamp FORCE
	$(call content_stamp,$< flow/detail_route.tcl $(ROUTE_COMMON),routing routes)

$(STREAM_BUILD)/final.stamp: $(STREAM_BUILD)/route.stamp FORCE
	$(call content_stamp,$< flow/finish.tcl $(STREAM_SDC_ALL) $(ROUTE_COMMON),routing clocks)

$(STREAM_BUILD)/gds.stamp: $(STREAM_BUILD)/final.stamp FORCE
	$(call content_stamp,$< scripts/def_to_gds.py $(KIT_SETTINGS),)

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
	@grep "^scan\|^spares" $(STREAM_BUILD)/scan.log
	python3 scripts/spare_cells.py $(STREAM_BUILD)/scan.def --lef $(CELL_LEFS) --tie-cells $(TIE_CELLS)

$(STREAM_BUILD)/place.odb: $(STREAM_BUILD)/place.stamp $(STREAM_BUILD)/scan.odb
	@echo "detailed placement of $(STREAM)"
	$(call layout,flow/detail_place.tcl,$(STREAM_BUILD)/place.log)
	@grep "^worst setup slack" $(STREAM_BUILD)/place.log
	@cat $(STREAM_BUILD)/reports/place_summary.rpt

$(STREAM_BUILD)/cts.odb: $(STREAM_BUILD)/cts.stamp $(STREAM_BUILD)/place.odb
	@echo "clock trees and skew schedule of $(STREAM)"
	$(call layout,flow/cts.tcl,$(STREAM_BUILD)/cts.log)
	@grep -h "^root delay\|^schedule\|^cts .*\(setup\|clock\)" $(STREAM_BUILD)/cts.log

$(STREAM_BUILD)/repair.odb: $(STREAM_BUILD)/repair.stamp $(STREAM_BUILD)/cts.odb
	@echo "timing repair of $(STREAM) after the tree"
	$(call layout,flow/repair.tcl,$(STREAM_BUILD)/repair.log)
	@grep -h "^repair \(slow\|fast\)" $(STREAM_BUILD)/repair.log

$(STREAM_BUILD)/global_route.odb: $(STREAM_BUILD)/global_route.stamp $(STREAM_BUILD)/repair.odb
	@echo "global route of $(STREAM)"
	$(call layout,flow/global_route.tcl,$(STREAM_BUILD)/global_route.log)
	@grep -h "GRT-9038\|GRT-9011\|^global_route \(slow\|fast\)" $(STREAM_BUILD)/global_route.log

$(STREAM_BUILD)/route.odb: $(STREAM_BUILD)/route.stamp $(STREAM_BUILD)/global_route.odb
	@echo "detailed route of $(STREAM)"
	$(call layout,flow/detail_route.tcl,$(STREAM_BUILD)/route.log)
	@grep -h "Number of violations" $(STREAM_BUILD)/route.log | tail -1

$(STREAM_BUILD)/final.odb $(STREAM_BUILD)/final.def $(STREAM_BUILD)/final.spef &: $(STREAM_BUILD)/final.stamp \
  $(STREAM_BUILD)/route.odb
	@echo "routed checks, extraction and timing of $(STREAM)"
	$(call layout,flow/finish.tcl,$(STREAM_BUILD)/final.log)
	@grep -h "^final \(slow\|fast\)\|^final clock" $(STREAM_BUILD)/final.log

# The GDS takes the flow platform's technology file and layer map. The technology file names the
# map and the LEF files relative to the DEF, so the script gives them by absolute path.
$(STREAM_BUILD)/final.gds: $(STREAM_BUILD)/gds.stamp $(STREAM_BUILD)/final.def
	python3 scripts/def_to_gds.py --def $(STREAM_BUILD)/final.def --top $(STREAM) \
	  --tech $(KIT_PLATFORM)/sg13g2.lyt --layer-map $(KIT_PLATFORM)/sg13g2.map \
	  --lef $(CELL_LEFS) --gds $(CELL_GDS) --out $@

$(STREAM_BUILD)/%.png: $(STREAM_BUILD)/%.odb
	LAYOUT_DEF=$(STREAM_BUILD)/$*.def LAYOUT_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit scripts/layout_image.tcl > $(STREAM_BUILD)/$*_image.log 2>&1

# checks
# clock, insertion and skew in ns: the partition takes about half of the core_clk insertion from the top's pin
STREAM_TREE_LIMITS := core_clk:2.5:0.7 adc_clk:4.6:0.5
stream-clock-checks: $(STREAM_BUILD)/final.odb
	python3 scripts/check_schedule.py --schedule $(SKEW_SCHEDULE) --grade $(GRADE) \
	  --arrivals $(STREAM_BUILD)/reports/clock_arrivals.csv --report $(STREAM_BUILD)/reports/schedule.csv
	python3 scripts/check_clock_tree.py --schedule $(SKEW_SCHEDULE) --grade $(GRADE) \
	  --arrivals $(STREAM_BUILD)/reports/clock_arrivals.csv $(foreach limit,$(STREAM_TREE_LIMITS),--limit $(limit))
	python3 scripts/hold_buffer_area.py --def $(STREAM_BUILD)/final.def --lef $(CELL_LEFS)

# SIGNOFF_RECORD=--record writes the run's figures to runs/signoff.csv instead of comparing them
SIGNOFF_RECORD ?=
# SIGNOFF_RELEASE=yes signs each level off a second time at the release bars, after the ordinary
# run: the release run leaves the extra DRC rules out at this size and counts only the design's
# own bench for mutants, so both verdicts stand
SIGNOFF_RELEASE ?=

stream-signoff: $(STREAM_BUILD)/final.gds stream-views
	signoff run signoff/$(STREAM)$(GRADE_SUFFIX).toml -j $(STREAM_THREADS) $(SIGNOFF_RECORD) --out build/signoff/$(STREAM)$(GRADE_SUFFIX)

stream-signoff-release: $(STREAM_BUILD)/final.gds stream-views
	signoff run signoff/$(STREAM)$(GRADE_SUFFIX).toml -j $(STREAM_THREADS) --release \
	  --out build/signoff/$(STREAM)$(GRADE_SUFFIX).release

stream-check: $(STREAM_BUILD)/place.odb
	CHECK_DB=$< CHECK_LEGAL=1 $(call layout,flow/check_stream.tcl,$(STREAM_BUILD)/check.log)
	python3 scripts/check_floorplan.py --settings $(KIT_SETTINGS) $(STREAM_SETTINGS) \
	  --def $(STREAM_BUILD)/place.def --netlist $(STREAM_BUILD)/synth.v --legal
	python3 scripts/spare_cells.py $(STREAM_BUILD)/place.def --lef $(CELL_LEFS) --tie-cells $(TIE_CELLS)

stream-early: $(STREAM_BUILD)/scan.odb
	signoff run signoff/$(STREAM)$(GRADE_SUFFIX).toml --early $(STREAM_BUILD)/scan.def $(EARLY_ARGS) \
	  --out build/signoff/$(STREAM)$(GRADE_SUFFIX).early

stream-equivalence: $(STREAM_BUILD)/synth.v
	$(call equivalence,$(STREAM),$(STREAM_BUILD)/synth.v,$(STREAM_BUILD)/equivalence_synth,$(STREAM_RTL),$(STREAM_CLOCKS),)

# continuous integration through the scan stitch
ci-stream: stream-ci-checks stream-equivalence-scan stream-early

stream-ci-checks: $(STREAM_BUILD)/scan.odb
	for mode in func shift; do \
	  CHECK_DB=$(STREAM_BUILD)/scan.odb SDC_FILES=constraints/$(STREAM).$$mode.sdc \
	    $(call layout,flow/check_stream.tcl,$(STREAM_BUILD)/ci_$$mode.log) || exit 1; \
	  $(call unmatched_sdc,$(STREAM_BUILD)/ci_$$mode.log) || exit 1; \
	done
	python3 scripts/check_floorplan.py --settings $(KIT_SETTINGS) $(STREAM_SETTINGS) \
	  --def $(STREAM_BUILD)/scan.def --netlist $(STREAM_BUILD)/synth.v

stream-equivalence-scan: $(STREAM_BUILD)/scan.odb
	$(call equivalence,$(STREAM),$(STREAM_BUILD)/scan.v,$(STREAM_BUILD)/equivalence_scan,$(STREAM_RTL),$(STREAM_CLOCKS),scan_out)

clean-stream:
	rm -rf $(STREAM_BUILD)
include flow/top/top.mk
include mk/checks.mk
include mk/eco.mk
include mk/fault_runs.mk
include mk/bitexact.mk
include mk/clock_runs.mk
include mk/ppm_sweep.mk
include mk/gating.mk

# continuous integration
.PHONY: ci ci-tests ci-function ci-top ci-eco ci-fast
ci: ci-tests ci-function ci-stream ci-top reset-crossings ci-fast grade-runs scaled-runs model-bench-lock xprop-sim loop-checks mutant-kills scan-sim-stream fault-runs \
  gating-checks gating-mutants \
  $(if $(ECO_PATCHES),ci-eco)
	@echo "continuous integration passed"

ci-tests:
	python3 -m pytest -q tests

ci-function:
	signoff run signoff/$(STREAM).toml --only lock,design --out build/signoff/ci_$(STREAM)
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_$(TOP)

ci-top: $(TOP_BUILD)/synth.v stream-views
	signoff run signoff/$(TOP).toml --early $(TOP_BUILD)/synth.v --out build/signoff/$(TOP).early

# grade F: both levels synthesized and placed at its clocks and judged early; the top takes
# the standard grade's partition views until the partition is routed at grade F
ci-fast: stream-views
	$(MAKE) --no-print-directory GRADE=fast stream-early
	$(MAKE) --no-print-directory GRADE=fast top-early TOP_BLOCK_LEF=$(STREAM_VIEWS)/$(STREAM).lef \
	  TOP_BLOCK_LIB=$(STREAM_VIEWS)/$(STREAM)_slow.lib TOP_BLOCK_LIB_FAST=$(STREAM_VIEWS)/$(STREAM)_fast.lib \
	  EARLY_ARGS="-D stream_views=$(STREAM_VIEWS) -D stream_gds=$(STREAM_VIEWS)/$(STREAM).gds"

# while eco/ holds a patch: the ECO's bench, and its loop checks and mutants on the patched sources
ci-eco: $(ECO_BUILD)/sources.txt
	signoff run signoff/$(ECO).toml --only lock,design,bench --out build/signoff/ci_$(ECO)
	$(MAKE) --no-print-directory eco-loop-checks eco-xprop-sim eco-mutant-kills

# sign-off of both levels and the project's own checks
.PHONY: signoff top-signoff top-signoff-release stream-signoff-release top-early top-hold-buffers
top-hold-buffers: $(TOP_BUILD)/final.odb
	python3 scripts/hold_buffer_area.py --def $(TOP_BUILD)/final.def --lef $(CELL_LEFS) $(STREAM_VIEWS)/$(STREAM).lef

top-signoff: $(TOP_BUILD)/final.gds
	python3 scripts/power_sources.py --def $(TOP_BUILD)/final.def --toml signoff/$(TOP).common.toml
	signoff run signoff/$(TOP)$(GRADE_SUFFIX).toml -j $(STREAM_THREADS) $(SIGNOFF_RECORD) --out build/signoff/$(TOP)$(GRADE_SUFFIX)

top-signoff-release: $(TOP_BUILD)/final.gds
	python3 scripts/power_sources.py --def $(TOP_BUILD)/final.def --toml signoff/$(TOP).common.toml
	signoff run signoff/$(TOP)$(GRADE_SUFFIX).toml -j $(STREAM_THREADS) --release --out build/signoff/$(TOP)$(GRADE_SUFFIX).release

# constraints and taps of the placed top, before the tree; EARLY_ARGS may give the
# partition's views by -D stream_views=... before the partition is routed at the grade
top-early: $(TOP_BUILD)/place.odb
	signoff run signoff/$(TOP)$(GRADE_SUFFIX).toml --early $(TOP_BUILD)/place.def $(EARLY_ARGS) \
	  --out build/signoff/$(TOP)$(GRADE_SUFFIX).early

# Both levels are built from rtl/ and signed off with the project's checks. The ECO stage runs
# only while eco/ holds a patch: it starts from the routed top, and sign-off then judges the
# ECO's top as well (mk/eco.mk).
signoff: stream-signoff stream-clock-checks top-signoff top-clock-report top-flat-timing top-hold-buffers \
  reset-crossings scan-sim xprop-sim loop-checks fault-runs fault-model-signoff gating-checks gating-mutants mutant-equivalence mutant-equivalence-control \
  grade-runs scaled-runs model-bench-lock ppm-sweep-signoff \
  $(if $(ECO_PATCHES),eco-signoff eco-checks) \
  $(if $(filter yes,$(SIGNOFF_RELEASE)),stream-signoff-release top-signoff-release)
	@echo "sign-off of both levels$(if $(filter yes,$(SIGNOFF_RELEASE)), in the ordinary run and at the release bars,)$(if $(ECO_PATCHES), and of the ECO top), and the project's checks, ran"

# pictures for the documents, made from the routed layouts and committed
.PHONY: doc-images
doc-images: doc/images/asrc_top.png doc/images/asrc_stream.png

doc/images/asrc_top.png: $(TOP_BUILD)/final.png
	@mkdir -p $(@D)
	convert $< -resize 1200x -strip -colors 64 PNG8:$@

doc/images/asrc_stream.png: $(STREAM_BUILD)/final.png
	@mkdir -p $(@D)
	convert $< -resize 560x -strip -colors 64 PNG8:$@

include mk/handoff.mk
