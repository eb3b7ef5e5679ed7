TOP := asrc_top
TOP_BUILD := build/$(TOP)$(GRADE_SUFFIX)
TOP_SETTINGS := flow/top/settings.tcl
TOP_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(TOP).json'))['files']))")
TOP_SDC := constraints/$(TOP).func.sdc
TOP_SDC_ALL := constraints/speed_grades.tcl constraints/$(TOP).sdc constraints/$(TOP).func.sdc constraints/$(TOP).shift.sdc
TOP_KEEP := $(shell echo 'source $(TOP_SETTINGS); puts $$keep_modules' | tclsh)
TOP_LAYOUT_COMMON := flow/top/load.tcl $(TOP_SETTINGS) $(KIT_SETTINGS)
TOP_CELL_LEF := $(shell echo 'source $(KIT_SETTINGS); puts $$cell_lef' | tclsh)

# layout runs are held to their own cores
TOP_CPUS ?= 0-3
top_layout = BUILD_DIR=$(TOP_BUILD) DESIGN_SETTINGS=$(TOP_SETTINGS) SDC_FILES=$(TOP_SDC) \
  BLOCK_LEF=$(TOP_BLOCK_LEF) BLOCK_LIB=$(TOP_BLOCK_LIB) taskset -c $(TOP_CPUS) $(call layout,$(1),$(2))

# partition views
STREAM_VIEWS := $(STREAM_BUILD)/views
STREAM_CORNERS := slow typ fast
STREAM_VIEW_FILES := $(STREAM_VIEWS)/$(STREAM).lef $(STREAM_VIEWS)/$(STREAM).gds \
  $(foreach corner,$(STREAM_CORNERS),$(STREAM_VIEWS)/$(STREAM)_$(corner).lib)
TOP_BLOCK_LEF ?= $(STREAM_VIEWS)/$(STREAM).lef
TOP_BLOCK_LIB ?= $(STREAM_VIEWS)/$(STREAM)_slow.lib

.PHONY: stream-views top-synth top-floorplan top-place clean-top

stream-views: $(STREAM_VIEW_FILES)
top-synth: $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/floorplan.odb $(TOP_BUILD)/floorplan.png
top-place: $(TOP_BUILD)/place.odb $(TOP_BUILD)/place.png

# content stamps, as for the partition, of the whole settings file
define top_stamp
	@mkdir -p $(@D)
	@{ echo "$(TOOL_VERSIONS) $(THREADS) $(GRADE)"; cat $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F) changed"; fi
endef

$(STREAM_VIEWS)/views.stamp: $(STREAM_BUILD)/final.stamp FORCE
	$(call top_stamp,$< flow/views.tcl $(STREAM_SDC_ALL) $(KIT_SETTINGS))

$(TOP_BUILD)/synth.stamp: $(TOP_BLOCK_LIB) $(TOP_BLOCK_LEF) FORCE
	$(call top_stamp,tools/synth_top.tcl $(TOP_SETTINGS) $(KIT_SETTINGS) $(TOP_RTL) $(TOP_SDC_ALL) $(TOP_BLOCK_LIB) $(TOP_BLOCK_LEF))

$(TOP_BUILD)/floorplan.stamp: $(TOP_BUILD)/synth.stamp FORCE
	$(call top_stamp,$< scripts/top_floorplan.py flow/top/floorplan.tcl flow/top/pdn.tcl flow/top/pins.tcl \
	  flow/top/regions.tcl flow/scan_swap.tcl $(TOP_BLOCK_LEF) $(TOP_LAYOUT_COMMON))

$(TOP_BUILD)/global_place.stamp: $(TOP_BUILD)/floorplan.stamp FORCE
	$(call top_stamp,$< flow/top/global_place.tcl flow/constraints.tcl flow/scan_stitch.tcl flow/spares.tcl $(TOP_SDC_ALL) \
	  $(TOP_LAYOUT_COMMON))

$(TOP_BUILD)/place.stamp: $(TOP_BUILD)/global_place.stamp FORCE
	$(call top_stamp,$< flow/top/place.tcl flow/constraints.tcl flow/report_timing.tcl flow/spares.tcl $(TOP_SDC_ALL) \
	  $(TOP_LAYOUT_COMMON))

# partition views, one corner a session
$(STREAM_VIEWS)/$(STREAM).lef $(STREAM_VIEWS)/$(STREAM)_slow.lib &: $(STREAM_VIEWS)/views.stamp $(STREAM_BUILD)/final.odb
	@echo "abstract and slow view of $(STREAM)"
	VIEW_CORNER=slow VIEW_DIR=$(STREAM_VIEWS) $(call layout,flow/views.tcl,$(STREAM_VIEWS)/views_slow.log)

$(STREAM_VIEWS)/$(STREAM)_typ.lib $(STREAM_VIEWS)/$(STREAM)_fast.lib: $(STREAM_VIEWS)/$(STREAM)_%.lib: \
  $(STREAM_VIEWS)/views.stamp $(STREAM_BUILD)/final.odb
	@echo "$* view of $(STREAM)"
	VIEW_CORNER=$* VIEW_DIR=$(STREAM_VIEWS) $(call layout,flow/views.tcl,$(STREAM_VIEWS)/views_$*.log)

$(STREAM_VIEWS)/$(STREAM).gds: $(STREAM_BUILD)/final.gds
	cp $< $@

# stages
$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.stamp
	@echo "synthesis of $(TOP), $(STREAM) as its view"
	THREADS=$(THREADS) taskset -c $(TOP_CPUS) $(SYNTH) tools/synth_top.tcl -top $(TOP) -netlist $@ \
	  -reports $(TOP_BUILD)/reports -stages $(TOP_BUILD)/synth_stages \
	  -block $(STREAM) -block_lib $(TOP_BLOCK_LIB) -block_lef $(TOP_BLOCK_LEF) -keep $(TOP_KEEP) \
	  -sdc $(TOP_SDC) -rtl $(TOP_RTL) > $(TOP_BUILD)/synth.log 2>&1 || { tail -20 $(TOP_BUILD)/synth.log; exit 1; }
	@grep -h "FLOW-040\|^cells\|^worst" $(TOP_BUILD)/synth.log

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.stamp $(TOP_BUILD)/synth.v
	@echo "floorplan of $(TOP)"
	python3 scripts/top_floorplan.py --settings $(KIT_SETTINGS) $(TOP_SETTINGS) --cell-lef $(TOP_CELL_LEF) \
	  --block-lef $(TOP_BLOCK_LEF) --netlist $(TOP_BUILD)/synth.v \
	  --tcl $(TOP_BUILD)/floorplan_plan.tcl --summary $(TOP_BUILD)/floorplan.json
	NETLIST=$(TOP_BUILD)/synth.v $(call top_layout,flow/top/floorplan.tcl,$(TOP_BUILD)/floorplan.log)

$(TOP_BUILD)/global_place.odb: $(TOP_BUILD)/global_place.stamp $(TOP_BUILD)/floorplan.odb
	@echo "global placement and scan stitch of $(TOP)"
	$(call top_layout,flow/top/global_place.tcl,$(TOP_BUILD)/global_place.log)
	@$(call unmatched_sdc,$(TOP_BUILD)/global_place.log)
	@grep "^scan\|^spares" $(TOP_BUILD)/global_place.log
	python3 scripts/spare_cells.py $(TOP_BUILD)/global_place.def --lef $(CELL_LEFS) $(TOP_BLOCK_LEF) --tie-cells $(TIE_CELLS)

$(TOP_BUILD)/place.odb: $(TOP_BUILD)/place.stamp $(TOP_BUILD)/global_place.odb
	@echo "detailed placement of $(TOP)"
	$(call top_layout,flow/top/place.tcl,$(TOP_BUILD)/place.log)
	@grep "^worst setup slack" $(TOP_BUILD)/place.log
	@cat $(TOP_BUILD)/reports/place_summary.rpt

$(TOP_BUILD)/%.png: $(TOP_BUILD)/%.odb
	LAYOUT_DEF=$(TOP_BUILD)/$*.def LAYOUT_IMAGE=$@ BLOCK_LEF=$(TOP_BLOCK_LEF) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/top/image.tcl > $(TOP_BUILD)/$*_image.log 2>&1

clean-top:
	rm -rf $(TOP_BUILD)

# clock trees, routes and the final layout
TOP_BLOCK_LIB_FAST ?= $(STREAM_VIEWS)/$(STREAM)_fast.lib
TOP_BLOCK_GDS ?= $(STREAM_BUILD)/final.gds
TOP_ROUTE_SETTINGS := flow/top/route_settings.tcl
TOP_ROUTE_COMMON := flow/top/load_corners.tcl flow/top/procs.tcl flow/top/report_stage.tcl flow/spares.tcl $(TOP_SETTINGS) \
  $(KIT_SETTINGS) $(TOP_SDC_ALL) $(TOP_BLOCK_LEF) $(TOP_BLOCK_LIB) $(TOP_BLOCK_LIB_FAST)
TOP_KIT_PLATFORM := $(shell echo 'source $(KIT_SETTINGS); puts $$kit_platform' | tclsh)
TOP_TECH_LEF := $(shell echo 'source $(KIT_SETTINGS); puts $$tech_lef' | tclsh)
top_route_layout = BUILD_DIR=$(TOP_BUILD) FUNC_SDC=constraints/$(TOP).func.sdc SHIFT_SDC=constraints/$(TOP).shift.sdc \
  BLOCK_LEF=$(TOP_BLOCK_LEF) BLOCK_LIB=$(TOP_BLOCK_LIB) BLOCK_LIB_FAST=$(TOP_BLOCK_LIB_FAST) \
  taskset -c $(TOP_CPUS) $(call layout,$(1),$(2))

.PHONY: top-cts top-global-route top-route top-final

top-cts: $(TOP_BUILD)/cts.odb
top-global-route: $(TOP_BUILD)/global_route.odb
top-route: $(TOP_BUILD)/route.odb
top-final: $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.gds $(TOP_BUILD)/final.png

# content stamps with the sections of the route settings that a stage reads
top_route_section = sed -n '/^\# $(1)$$/,/^$$/p' $(TOP_ROUTE_SETTINGS)
define top_route_stamp
	@mkdir -p $(@D)
	@{ echo "$(TOOL_VERSIONS) $(THREADS)"; cat $(1); $(foreach section,$(2),$(call top_route_section,$(section));) } \
	  | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F) changed"; fi
endef

$(TOP_BUILD)/cts.stamp: $(TOP_BUILD)/place.stamp $(TOP_BLOCK_LIB_FAST) FORCE
	$(call top_route_stamp,$< flow/top/cts.tcl $(TOP_ROUTE_COMMON),wires clocks repair)

$(TOP_BUILD)/global_route.stamp: $(TOP_BUILD)/cts.stamp FORCE
	$(call top_route_stamp,$< flow/top/global_route.tcl $(TOP_ROUTE_COMMON),wires repair antennas)

$(TOP_BUILD)/route.stamp: $(TOP_BUILD)/global_route.stamp FORCE
	$(call top_route_stamp,$< flow/top/route.tcl $(TOP_ROUTE_COMMON),wires fill)

$(TOP_BUILD)/final.stamp: $(TOP_BUILD)/route.stamp FORCE
	$(call top_route_stamp,$< flow/top/final.tcl $(TOP_ROUTE_COMMON),wires)

$(TOP_BUILD)/gds.stamp: $(TOP_BUILD)/final.stamp $(TOP_BLOCK_GDS) FORCE
	$(call top_route_stamp,$< flow/top/gds.py $(TOP_BLOCK_GDS),)

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/cts.stamp $(TOP_BUILD)/place.odb
	@echo "clock trees and timing repair of $(TOP)"
	$(call top_route_layout,flow/top/cts.tcl,$(TOP_BUILD)/cts.log)
	@grep -h "^balance\|^cts \|^clock \|tree:" $(TOP_BUILD)/cts.log

$(TOP_BUILD)/global_route.odb: $(TOP_BUILD)/global_route.stamp $(TOP_BUILD)/cts.odb
	@echo "antenna cells, global route and repair of $(TOP)"
	$(call top_route_layout,flow/top/global_route.tcl,$(TOP_BUILD)/global_route.log)
	@grep -h "^partition diodes\|^global_route \|^clock " $(TOP_BUILD)/global_route.log
	@awk '/GRT-9010/ {over = 1} /^global_route overflow.*no congestion report/ && over {bad = 1} \
	  /^global_route overflow/ {over = 0} END {exit bad}' $(TOP_BUILD)/global_route.log \
	  || { echo "global route of $(TOP): edges over capacity, but no congestion report"; exit 1; }

$(TOP_BUILD)/route.odb: $(TOP_BUILD)/route.stamp $(TOP_BUILD)/global_route.odb
	@echo "fill and detailed route of $(TOP)"
	$(call top_route_layout,flow/top/route.tcl,$(TOP_BUILD)/route.log)
	@grep -h "^detailed_route" $(TOP_BUILD)/route.log

$(TOP_BUILD)/final.odb $(TOP_BUILD)/final.def $(TOP_BUILD)/final.v $(TOP_BUILD)/final.spef &: \
  $(TOP_BUILD)/final.stamp $(TOP_BUILD)/route.odb
	@echo "routed checks, extraction and timing of $(TOP)"
	$(call top_route_layout,flow/top/final.tcl,$(TOP_BUILD)/final.log)
	@grep -h "^final \|^clock " $(TOP_BUILD)/final.log

# The partitions' own layout goes into the top's GDS in place of their abstract.
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/gds.stamp $(TOP_BUILD)/final.def $(TOP_BLOCK_GDS)
	python3 flow/top/gds.py --def $(TOP_BUILD)/final.def --top $(TOP) \
	  --tech $(TOP_KIT_PLATFORM)/sg13g2.lyt --layer-map $(TOP_KIT_PLATFORM)/sg13g2.map \
	  --lef $(TOP_TECH_LEF) $(TOP_CELL_LEF) $(TOP_BLOCK_LEF) --gds $(TOP_KIT_PLATFORM)/gds/sg13g2_stdcell.gds \
	  --block $(STREAM) --block-gds $(TOP_BLOCK_GDS) --out $@

# checks over both levels, flat
# clock, insertion and skew in ns
TOP_TREE_LIMITS := core_clk:5.1:0.7 adc_clk*:4.6:0.5
top_flat = TOP_BUILD=$(TOP_BUILD) STREAM_BUILD=$(STREAM_BUILD) FUNC_SDC=constraints/$(TOP).func.sdc \
  SHIFT_SDC=constraints/$(TOP).shift.sdc taskset -c $(TOP_CPUS) $(call layout,$(1),$(2))

.PHONY: top-clock-report top-flat-timing

top-clock-report: $(TOP_BUILD)/final.odb $(STREAM_BUILD)/final.odb
	ARRIVALS=$(TOP_BUILD)/reports/clock_arrivals.csv $(call top_flat,scripts/clock_arrivals.tcl,$(TOP_BUILD)/clock_arrivals.log)
	python3 scripts/clock_report.py --arrivals $(TOP_BUILD)/reports/clock_arrivals.csv \
	  --schedule $(SKEW_SCHEDULE) --grade $(GRADE) \
	  $(foreach limit,$(TOP_TREE_LIMITS),--limit '$(limit)') --report $(TOP_BUILD)/reports/clock_report.txt

top-flat-timing: $(TOP_BUILD)/final.odb $(STREAM_BUILD)/final.odb
	REPORT_DIR=$(TOP_BUILD)/reports/flat $(call top_flat,scripts/flat_timing.tcl,$(TOP_BUILD)/flat_timing.log)
	@grep "^scene\|^slow \|^fast \|^shift_\|^flat timing" $(TOP_BUILD)/flat_timing.log

# configuration and coefficient broadcast to each partition: wire, buffers and slack
.PHONY: top-broadcast-report
top-broadcast-report: $(TOP_BUILD)/final.odb
	$(call top_route_layout,flow/top/broadcast_report.tcl,$(TOP_BUILD)/broadcast.log)
	@grep "^broadcast" $(TOP_BUILD)/broadcast.log

# placement density and global route overflow over the strip
.PHONY: top-congestion-map
top-congestion-map: $(TOP_BUILD)/global_route.odb
	python3 scripts/congestion_map.py --def $(TOP_BUILD)/global_route.def --lef $(TOP_TECH_LEF) $(TOP_CELL_LEF) $(TOP_BLOCK_LEF) \
	  $(if $(wildcard $(TOP_BUILD)/reports/congestion.rpt),--report $(TOP_BUILD)/reports/congestion.rpt) \
	  --area $$(python3 -c "import json; s = json.load(open('$(TOP_BUILD)/floorplan.json')); print(0, s['block_origins'][0][1] + s['block'][1], *s['die'])") \
	  --out $(TOP_BUILD)/reports/congestion.png

# pin map by interface for the integration notes
.PHONY: top-pin-map
top-pin-map: $(TOP_BUILD)/final.odb
	python3 scripts/pin_map.py --def $(TOP_BUILD)/final.def --lef $(TOP_TECH_LEF) \
	  --rst $(TOP_BUILD)/reports/pin_map.rst --csv $(TOP_BUILD)/reports/pin_map.csv
