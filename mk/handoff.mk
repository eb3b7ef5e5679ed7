# hand-off views of both routed levels, one folder a level
HANDOFF := build/handoff
HANDOFF_STREAM := $(HANDOFF)/$(STREAM)
HANDOFF_TOP := $(HANDOFF)/$(TOP)
HANDOFF_LOGS := $(HANDOFF)/logs
SIGNOFF_BUILD := build/signoff
HANDOFF_CORNERS := slow typ fast
# the top as built; after an ECO, the ECO's top, signed off in its own configuration
ifneq ($(ECO_PATCHES),)
HANDOFF_TOP_BUILD := $(ECO_BUILD)
HANDOFF_TOP_SIGNOFF := $(SIGNOFF_BUILD)/$(ECO)
HANDOFF_CLOCK_REPORT := eco-clock-report
else
HANDOFF_TOP_BUILD := $(TOP_BUILD)
HANDOFF_TOP_SIGNOFF := $(SIGNOFF_BUILD)/$(TOP)
HANDOFF_CLOCK_REPORT := top-clock-report
endif
# each file that differs from the last release's hand-off, with its reason, in changes.csv, and
# each level's LEF held to the last release's outline, pins and pin layers, those of release 1.8
HANDOFF_PREVIOUS ?= tests/handoff/release_1.8
handoff_compare = python3 scripts/handoff_manifest.py compare $(1) --previous $(HANDOFF_PREVIOUS)/$(2).csv \
  --reasons tests/handoff/changes_$(2).csv
signoff_corner.slow := slow_1p08V_125C
signoff_corner.typ := typ_1p20V_25C
signoff_corner.fast := fast_1p32V_m40C

.PHONY: handoff handoff-stream handoff-top handoff-check

handoff: handoff-stream handoff-top
	@ls -l $(HANDOFF_STREAM) $(HANDOFF_TOP)

handoff-check:
	python3 scripts/handoff_manifest.py check $(HANDOFF_STREAM)
	python3 scripts/handoff_manifest.py check $(HANDOFF_TOP)

# Sign-off extracts once and scales the wire capacitance of each corner in
# the SPEF's unit line, so its files are handed over as they are, once its
# report shows that it judged these very layouts and views.
handoff-stream: stream-views $(STREAM_BUILD)/final.gds
	python3 scripts/handoff_manifest.py signed-off $(SIGNOFF_BUILD)/$(STREAM)/report.json \
	  $(STREAM_BUILD)/final.def $(STREAM_BUILD)/final.gds
	python3 scripts/handoff_manifest.py signed-off $(HANDOFF_TOP_SIGNOFF)/report.json \
	  $(STREAM_VIEWS)/$(STREAM).lef $(foreach corner,$(STREAM_CORNERS),$(STREAM_VIEWS)/$(STREAM)_$(corner).lib)
	rm -rf $(HANDOFF_STREAM) && mkdir -p $(HANDOFF_STREAM)
	cp $(STREAM_BUILD)/final.gds $(HANDOFF_STREAM)/$(STREAM).gds
	cp $(STREAM_BUILD)/final.v $(HANDOFF_STREAM)/$(STREAM).v
	$(foreach corner,$(HANDOFF_CORNERS),cp $(SIGNOFF_BUILD)/$(STREAM)/parasitics/$(signoff_corner.$(corner)).spef \
	  $(HANDOFF_STREAM)/$(STREAM)_$(corner).spef &&) true
	cp $(STREAM_VIEWS)/$(STREAM).lef $(foreach corner,$(STREAM_CORNERS),$(STREAM_VIEWS)/$(STREAM)_$(corner).lib) \
	  $(STREAM_SDC_ALL) $(HANDOFF_STREAM)/
	python3 scripts/check_schedule.py --schedule $(SKEW_SCHEDULE) --grade $(GRADE) \
	  --grade-table $(HANDOFF_STREAM)/skew_schedule.csv \
	  --arrivals $(STREAM_BUILD)/reports/clock_arrivals.csv --report $(HANDOFF_STREAM)/skew_schedule_measured.csv
	python3 scripts/scan_chain_list.py --netlist $(STREAM_BUILD)/final.v --top $(STREAM) \
	  --chains $(STREAM_BUILD)/scan_chains.txt --out $(HANDOFF_STREAM)/scan_chains.csv
	python3 scripts/lef_pins.py compare $(HANDOFF_STREAM)/$(STREAM).lef --table $(HANDOFF_PREVIOUS)/$(STREAM)_lef.csv
	$(call handoff_compare,$(HANDOFF_STREAM),$(STREAM))
	python3 scripts/handoff_manifest.py write $(HANDOFF_STREAM)
	python3 scripts/handoff_manifest.py check $(HANDOFF_STREAM)

# The top's abstract and timing views are written as the partition's are,
# a corner a session, each with the partition's view of its corner and
# sign-off's extraction of it.
top_view = BUILD_DIR=$(HANDOFF_TOP_BUILD) VIEW_CORNER=$(1) VIEW_DIR=$(HANDOFF_TOP) \
  VIEW_SPEF=$(HANDOFF_TOP_SIGNOFF)/parasitics/$(signoff_corner.$(1)).spef \
  BLOCK_LEF=$(STREAM_VIEWS)/$(STREAM).lef BLOCK_LIB=$(STREAM_VIEWS)/$(STREAM)_$(1).lib SDC_FILES=$(TOP_SDC) \
  taskset -c $(TOP_CPUS) $(call layout,flow/top/views.tcl,$(HANDOFF_LOGS)/views_$(1).log)

wrapper_timing = VIEW_CORNER=$(1) VIEW_DIR=$(HANDOFF_TOP) WRAPPER_NETLIST=tests/handoff/asrc_wrapper.v \
  WRAPPER_SDC=tests/handoff/asrc_wrapper.sdc WRAPPER_SLACKS=$(HANDOFF_LOGS)/wrapper_$(1).tsv \
  taskset -c $(TOP_CPUS) $(call layout,flow/top/wrapper_timing.tcl,$(HANDOFF_LOGS)/wrapper_$(1).log)

handoff-top: stream-views $(HANDOFF_TOP_BUILD)/final.gds $(HANDOFF_TOP_BUILD)/final.v $(HANDOFF_CLOCK_REPORT)
	python3 scripts/handoff_manifest.py signed-off $(HANDOFF_TOP_SIGNOFF)/report.json \
	  $(HANDOFF_TOP_BUILD)/final.def $(HANDOFF_TOP_BUILD)/final.gds $(STREAM_BUILD)/final.gds \
	  $(STREAM_VIEWS)/$(STREAM).lef $(foreach corner,$(STREAM_CORNERS),$(STREAM_VIEWS)/$(STREAM)_$(corner).lib)
	rm -rf $(HANDOFF_TOP) $(HANDOFF_LOGS) && mkdir -p $(HANDOFF_TOP) $(HANDOFF_LOGS)
	cp $(HANDOFF_TOP_BUILD)/final.gds $(HANDOFF_TOP)/$(TOP).gds
	cp $(HANDOFF_TOP_BUILD)/final.v $(HANDOFF_TOP)/$(TOP).v
	$(foreach corner,$(HANDOFF_CORNERS),cp $(HANDOFF_TOP_SIGNOFF)/parasitics/$(signoff_corner.$(corner)).spef \
	  $(HANDOFF_TOP)/$(TOP)_$(corner).spef &&) true
	cp $(TOP_SDC_ALL) $(HANDOFF_TOP)/
	cp $(HANDOFF_TOP_BUILD)/reports/clock_arrivals.csv $(HANDOFF_TOP)/clock_arrivals.csv
	@echo "abstract and timing views of $(TOP)"
	$(foreach corner,$(HANDOFF_CORNERS),$(call top_view,$(corner)) &&) true
	@$(foreach corner,$(HANDOFF_CORNERS),$(call unmatched_sdc,$(HANDOFF_LOGS)/views_$(corner).log) &&) true
	@echo "wrapper timed through the views"
	$(foreach corner,$(HANDOFF_CORNERS),$(call wrapper_timing,$(corner)) &&) true
	@$(foreach corner,$(HANDOFF_CORNERS),$(call unmatched_sdc,$(HANDOFF_LOGS)/wrapper_$(corner).log) &&) true
	python3 scripts/check_views.py --top $(TOP) --netlist $(HANDOFF_TOP_BUILD)/final.v --def $(HANDOFF_TOP_BUILD)/final.def \
	  --lef $(HANDOFF_TOP)/$(TOP).lef --obstruct Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 --open TopMetal2 \
	  --gds $(HANDOFF_TOP)/$(TOP).gds \
	  --block $(STREAM) $(STREAM_VIEWS)/$(STREAM).lef $(STREAM_BUILD)/final.v \
	  $(foreach corner,$(HANDOFF_CORNERS),--corner $(signoff_corner.$(corner)) $(HANDOFF_TOP)/$(TOP)_$(corner).lib \
	    $(HANDOFF_LOGS)/wrapper_$(corner).tsv $(HANDOFF_TOP_SIGNOFF)/timing/func/$(signoff_corner.$(corner))/sta.tsv) \
	  --dominated tests/handoff/view_dominated.csv --table $(HANDOFF_TOP)/view_check.csv
	python3 scripts/scan_chain_list.py --netlist $(HANDOFF_TOP_BUILD)/final.v --top $(TOP) \
	  --chains $(HANDOFF_TOP_BUILD)/scan_chains.txt \
	  --block $(STREAM_BUILD)/final.v $(STREAM) $(STREAM_BUILD)/scan_chains.txt core_clk,adc_clk \
	  --out $(HANDOFF_TOP)/scan_chains.csv
	python3 scripts/lef_pins.py compare $(HANDOFF_TOP)/$(TOP).lef --table $(HANDOFF_PREVIOUS)/$(TOP)_lef.csv
	$(call handoff_compare,$(HANDOFF_TOP),$(TOP))
	python3 scripts/handoff_manifest.py write $(HANDOFF_TOP)
	python3 scripts/handoff_manifest.py check $(HANDOFF_TOP)
