include tools/eco.mk

# functional ECO on the routed top
# The patches in eco/ go onto a copy of rtl/, tb/ and tests/. The routed top of the
# release and the partitions' views are the start as they were signed off:
# their files are read and hashed here, never made, so that no ECO target
# can rebuild them.
ECO := $(TOP)_eco
ECO_BUILD := build/eco
ECO_SOURCES := $(ECO_BUILD)/src
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))
ECO_DESIGN := designs/$(ECO).json
ECO_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO_DESIGN)'))['files']))")
ECO_START := $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.v $(TOP_BUILD)/scan_chains.txt
ECO_CLOCKS := $(shell python3 -c "import json; print(' '.join(c['port'] for c in json.load(open('$(ECO_DESIGN)'))['clocks']))")
ECO_SCAN_ENABLE := $(shell echo 'source $(TOP_SETTINGS); puts $$scan_enable_port' | tclsh)
ECO_SCAN_OUT := $(shell echo 'source $(TOP_SETTINGS); puts $$scan_out_port' | tclsh)
ECO_LEFS := $(CELL_LEFS) $(TOP_BLOCK_LEF)
ECO_LIBS := $(SLOW_CELL_LIB) $(TOP_BLOCK_LIB)
ECO_INPUTS := $(ECO_START) $(TOP_BLOCK_LEF) $(TOP_BLOCK_LIB) $(TOP_BLOCK_LIB_FAST) $(TOP_BLOCK_GDS)

# the layout's runs are held to cores of their own, apart from the top's
ECO_CPUS ?= 4-7
eco_layout = BUILD_DIR=$(ECO_BUILD) FUNC_SDC=constraints/$(TOP).func.sdc SHIFT_SDC=constraints/$(TOP).shift.sdc \
  BLOCK_LEF=$(TOP_BLOCK_LEF) BLOCK_LIB=$(TOP_BLOCK_LIB) BLOCK_LIB_FAST=$(TOP_BLOCK_LIB_FAST) \
  ECO_START=$(TOP_BUILD)/final.odb ECO_CHAINS=$(TOP_BUILD)/scan_chains.txt ECO_EDITS=$(ECO_BUILD)/edits.tcl \
  taskset -c $(ECO_CPUS) $(call layout,$(1),$(2))

.PHONY: eco eco-sources eco-synth eco-edits eco-place eco-global-route eco-route eco-final eco-signoff \
  eco-equivalence eco-scan-sim eco-xprop-sim eco-flat-timing eco-clock-report eco-hold-buffers eco-checks clean-eco \
  eco-loop-checks eco-mutant-kills

eco: $(ECO_BUILD)/final.gds
eco-sources: $(ECO_BUILD)/sources.txt
eco-synth: $(ECO_BUILD)/synth.v
eco-edits: $(ECO_BUILD)/edits.tcl
eco-place: $(ECO_BUILD)/edit.odb
eco-global-route: $(ECO_BUILD)/global_route.odb
eco-route: $(ECO_BUILD)/route.odb
eco-final: $(ECO_BUILD)/final.odb

# content stamps
$(ECO_BUILD)/sources.stamp: FORCE
	@$(call need_files,ECO,$(ECO_PATCHES))
	@test -n "$(ECO_PATCHES)" || { echo "ECO: no patch in eco/"; exit 1; }
	$(call top_stamp,$(ECO_PATCHES) $(sort $(wildcard rtl/* tb/*) $(shell find tests -type f)))

$(ECO_BUILD)/synth.stamp: $(ECO_BUILD)/sources.txt FORCE
	@$(call need_files,ECO synthesis,$(TOP_BLOCK_LIB) $(TOP_BLOCK_LEF))
	$(call top_stamp,tools/synth_top.tcl $(TOP_SETTINGS) $(KIT_SETTINGS) $(ECO_RTL) \
	  $(TOP_SDC_ALL) $(TOP_BLOCK_LIB) $(TOP_BLOCK_LEF))

$(ECO_BUILD)/edits.stamp: $(ECO_BUILD)/synth.stamp FORCE
	@$(call need_files,ECO edits,$(ECO_INPUTS))
	$(call top_stamp,$< scripts/eco_patch.py scripts/drop_ports.py tools/eco.mk tools/eco_points.py $(TOP_BUILD)/final.v \
	  $(ECO_LEFS) $(ECO_LIBS))

$(ECO_BUILD)/edit.stamp: $(ECO_BUILD)/edits.stamp FORCE
	$(call top_route_stamp,$< flow/eco/edit.tcl flow/eco/procs.tcl flow/eco/settings.tcl $(TOP_ROUTE_COMMON) \
	  $(ECO_INPUTS),wires)

$(ECO_BUILD)/global_route.stamp: $(ECO_BUILD)/edit.stamp FORCE
	$(call top_route_stamp,$< flow/eco/repair.tcl flow/eco/procs.tcl flow/eco/settings.tcl $(TOP_ROUTE_COMMON),wires repair antennas)

$(ECO_BUILD)/route.stamp: $(ECO_BUILD)/global_route.stamp FORCE
	$(call top_route_stamp,$< flow/top/route.tcl $(TOP_ROUTE_COMMON),wires fill)

$(ECO_BUILD)/final.stamp: $(ECO_BUILD)/route.stamp FORCE
	$(call top_route_stamp,$< flow/top/final.tcl $(TOP_ROUTE_COMMON),wires)

$(ECO_BUILD)/gds.stamp: $(ECO_BUILD)/final.stamp FORCE
	$(call top_route_stamp,$< flow/top/gds.py $(TOP_BLOCK_GDS),)

# patched sources
# A patch names its files from the project's root (a/rtl/...) or from rtl/
# (a/...). The partitions are signed off as they are, so a patch that changes
# one of their files stops here, but for declarations added to a package.
$(ECO_BUILD)/sources.txt: $(ECO_BUILD)/sources.stamp
	@echo "patched copy of rtl/, tb/ and tests/"
	rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES)
	cp -r rtl tb tests $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do \
	  folder=$(ECO_SOURCES); patch -d $$folder -p1 --dry-run --batch --silent < $$patch > /dev/null || folder=$(ECO_SOURCES)/rtl; \
	  patch -d $$folder -p1 --batch --forward --no-backup-if-mismatch < $$patch || exit 1; done
	for file in $(STREAM_RTL); do \
	  if diff $$file $(ECO_SOURCES)/$$file | grep -q '^<' || { ! cmp -s $$file $(ECO_SOURCES)/$$file && ! grep -q '^package' $$file; }; \
	  then echo "ECO: the patches change $$file of $(STREAM), whose layout is frozen"; exit 1; fi; done
	@$(call need_files,ECO sources,$(ECO_RTL))
	for folder in rtl tb tests; do diff -rq $$folder $(ECO_SOURCES)/$$folder | sed 's/^Files \(\S*\) and .*/\1/'; done > $@.new
	mv $@.new $@
	@cat $@

# synthesis of the patched RTL, as the release's
$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.stamp
	@echo "synthesis of the patched $(TOP), $(STREAM) as its view"
	THREADS=$(THREADS) taskset -c $(ECO_CPUS) $(SYNTH) tools/synth_top.tcl -top $(TOP) -netlist $@ \
	  -reports $(ECO_BUILD)/reports -stages $(ECO_BUILD)/synth_stages \
	  -block $(STREAM) -block_lib $(TOP_BLOCK_LIB) -block_lef $(TOP_BLOCK_LEF) -keep $(TOP_KEEP) \
	  -sdc $(TOP_SDC) -rtl $(ECO_RTL) > $(ECO_BUILD)/synth.log 2>&1 || { tail -20 $(ECO_BUILD)/synth.log; exit 1; }
	@grep -h "^cells\|^worst" $(ECO_BUILD)/synth.log

# compare points and edits
# The equivalence checker compares the routed netlist with the patched one
# register by register, with scan held off and without the scan outputs.
# Registers new to the patch, or gone from it, are first copied into the
# other netlist with every input held low, so that all registers pair and
# every point that reads one of them differs too. The checker's points that
# differ are then exactly the registers, outputs and partition pins whose
# logic the patch changes.
# points that differ between a routed and a synthesized netlist: $(call eco_compare,folder,routed,synthesized)
eco_compare = rm -rf $(1) && mkdir -p $(1)/in && \
  python3 scripts/eco_patch.py pair --old $(2) --new $(3) --lef $(ECO_LEFS) --liberty $(ECO_LIBS) \
    --summary $(1)/registers.json --old-out $(1)/old.v --new-out $(1)/new.v && \
  python3 scripts/drop_ports.py $(1)/old.v $(1)/in/old.v $(ECO_SCAN_OUT) && \
  python3 scripts/drop_ports.py $(1)/new.v $(1)/in/new.v $(ECO_SCAN_OUT) && \
  $(call eco_points,$(1),$(TOP),$(ECO_LIBS),$(ECO_CLOCKS),$(ECO_SCAN_ENABLE))

# The edit list is proved before the layout takes it: the routed netlist with
# the edits applied must have no point that differs from the patched one.
# Nets taken by their signatures can be wrong where two functions differ
# only on rare inputs, so the cones of any point that still differs are
# rebuilt gate by gate, and the proof runs again.
$(ECO_BUILD)/edits.tcl $(ECO_BUILD)/edits.json &: $(ECO_BUILD)/edits.stamp $(ECO_BUILD)/synth.v
	@echo "compare points and edits of the ECO"
	$(call eco_compare,$(ECO_BUILD)/points,$(TOP_BUILD)/final.v,$(ECO_BUILD)/synth.v)
	rm -f $(ECO_BUILD)/exact.txt && touch $(ECO_BUILD)/exact.txt
	for round in 1 2 3; do \
	  python3 scripts/eco_patch.py edits --old $(TOP_BUILD)/final.v --new $(ECO_BUILD)/synth.v --lef $(ECO_LEFS) \
	    --liberty $(ECO_LIBS) --points $(ECO_BUILD)/points/points.txt --signal $(ECO_SCAN_ENABLE) \
	    --exact $(ECO_BUILD)/exact.txt --proof $(ECO_BUILD)/patched.v \
	    --summary $(ECO_BUILD)/edits.json --out $(ECO_BUILD)/edits.tcl || exit 1; \
	  $(call eco_compare,$(ECO_BUILD)/proof,$(ECO_BUILD)/patched.v,$(ECO_BUILD)/synth.v) || exit 1; \
	  test -s $(ECO_BUILD)/proof/points.txt || exit 0; \
	  echo "ECO edits: $$(wc -l < $(ECO_BUILD)/proof/points.txt) points still differ, rebuilt gate by gate"; \
	  cat $(ECO_BUILD)/proof/points.txt >> $(ECO_BUILD)/exact.txt; \
	done; \
	echo "ECO edits: points still differ after three rounds"; exit 1

# layout
$(ECO_BUILD)/edit.odb $(ECO_BUILD)/scan_chains.txt &: $(ECO_BUILD)/edit.stamp $(ECO_BUILD)/edits.tcl
	@echo "netlist edits, scan and placement of the ECO"
	$(call eco_layout,flow/eco/edit.tcl,$(ECO_BUILD)/edit.log)
	@grep -h "^eco \|^eco_edit \(slow\|fast\) *all" $(ECO_BUILD)/edit.log

$(ECO_BUILD)/global_route.odb: $(ECO_BUILD)/global_route.stamp $(ECO_BUILD)/edit.odb
	@echo "timing repair and global route of the ECO"
	$(call eco_layout,flow/eco/repair.tcl,$(ECO_BUILD)/global_route.log)
	@grep -h "^eco \|^global_route \(slow\|fast\) *all" $(ECO_BUILD)/global_route.log

$(ECO_BUILD)/route.odb: $(ECO_BUILD)/route.stamp $(ECO_BUILD)/global_route.odb
	@echo "fill and detailed route of the ECO"
	$(call eco_layout,flow/top/route.tcl,$(ECO_BUILD)/route.log)
	@grep -h "^detailed_route" $(ECO_BUILD)/route.log

$(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def $(ECO_BUILD)/final.v $(ECO_BUILD)/final.spef &: \
  $(ECO_BUILD)/final.stamp $(ECO_BUILD)/route.odb
	@echo "routed checks, extraction and timing of the ECO"
	$(call eco_layout,flow/top/final.tcl,$(ECO_BUILD)/final.log)
	@grep -h "^final \|^clock " $(ECO_BUILD)/final.log

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/gds.stamp $(ECO_BUILD)/final.def
	python3 flow/top/gds.py --def $(ECO_BUILD)/final.def --top $(TOP) \
	  --tech $(TOP_KIT_PLATFORM)/sg13g2.lyt --layer-map $(TOP_KIT_PLATFORM)/sg13g2.map \
	  --lef $(TOP_TECH_LEF) $(TOP_CELL_LEF) $(TOP_BLOCK_LEF) --gds $(TOP_KIT_PLATFORM)/gds/sg13g2_stdcell.gds \
	  --block $(STREAM) --block-gds $(TOP_BLOCK_GDS) --out $@

# sign-off and the project's own checks on the ECO
# goals of the configuration from the patch's synthesized size, and the removed cells as [frozen] except lists them
.PHONY: eco-goals eco-frozen-except
eco-goals: $(ECO_BUILD)/edits.json
	@python3 scripts/eco_patch.py goals --summary $(ECO_BUILD)/edits.json

eco-frozen-except:
	@$(call need_files,ECO frozen exceptions,$(ECO_BUILD)/reports/eco_edit_swept.txt $(ECO_BUILD)/edits.json)
	@python3 scripts/eco_patch.py except --removed $(ECO_BUILD)/reports/eco_edit_swept.txt --summary $(ECO_BUILD)/edits.json

eco-signoff: $(ECO_BUILD)/final.gds
	python3 scripts/power_sources.py --def $(ECO_BUILD)/final.def --toml signoff/$(ECO).toml
	signoff run signoff/$(ECO).toml -j 8 $(SIGNOFF_RECORD) --out build/signoff/$(ECO)

# The routed netlist of the ECO must have no point that differs from the patched netlist.
ECO_CHECK_NETLIST ?= $(ECO_BUILD)/final.v
eco-equivalence: $(ECO_BUILD)/synth.v $(filter $(ECO_BUILD)/%,$(ECO_CHECK_NETLIST))
	@$(call need_files,ECO equivalence,$(ECO_CHECK_NETLIST))
	$(call eco_compare,$(ECO_BUILD)/equivalence,$(ECO_CHECK_NETLIST),$(ECO_BUILD)/synth.v)
	@test ! -s $(ECO_BUILD)/equivalence/points.txt \
	  || { head -5 $(ECO_BUILD)/equivalence/points.txt; echo "ECO equivalence FAILED"; exit 1; }
	@echo "ECO equivalence: no compare point differs"

eco-scan-sim: $(ECO_BUILD)/final.v $(ECO_BUILD)/scan_chains.txt
	$(MAKE) --no-print-directory scan-sim-top CHECKS_BUILD=$(ECO_BUILD)/checks \
	  SCAN_TOP_NETLIST=$(ECO_BUILD)/final.v SCAN_TOP_RECORD=$(ECO_BUILD)/scan_chains.txt

eco-xprop-sim: $(ECO_BUILD)/sources.txt
	$(MAKE) --no-print-directory xprop-sim CHECKS_BUILD=$(ECO_BUILD)/checks XPROP_RTL="$(ECO_RTL)" \
	  XPROP_BENCH="$(addprefix $(ECO_SOURCES)/,$(XPROP_BENCH))"

eco_flat = TOP_BUILD=$(ECO_BUILD) STREAM_BUILD=$(STREAM_BUILD) FUNC_SDC=constraints/$(TOP).func.sdc \
  SHIFT_SDC=constraints/$(TOP).shift.sdc taskset -c $(ECO_CPUS) $(call layout,$(1),$(2))

eco-flat-timing: $(ECO_BUILD)/final.odb
	REPORT_DIR=$(ECO_BUILD)/reports/flat $(call eco_flat,scripts/flat_timing.tcl,$(ECO_BUILD)/flat_timing.log)
	@grep "^scene\|^slow \|^fast \|^shift_\|^flat timing" $(ECO_BUILD)/flat_timing.log

eco-clock-report: $(ECO_BUILD)/final.odb
	ARRIVALS=$(ECO_BUILD)/reports/clock_arrivals.csv $(call eco_flat,scripts/clock_arrivals.tcl,$(ECO_BUILD)/clock_arrivals.log)
	python3 scripts/clock_report.py --arrivals $(ECO_BUILD)/reports/clock_arrivals.csv --schedule flow/skew_schedule.csv \
	  $(foreach limit,$(TOP_TREE_LIMITS),--limit '$(limit)') --report $(ECO_BUILD)/reports/clock_report.txt

eco-hold-buffers: $(ECO_BUILD)/final.odb
	python3 scripts/hold_buffer_area.py --def $(ECO_BUILD)/final.def --lef $(CELL_LEFS) $(TOP_BLOCK_LEF)

# the bench's runs with the loop checks, and the mutants that a run must catch, on the patched sources
eco-loop-checks: $(ECO_BUILD)/sources.txt
	$(MAKE) --no-print-directory loop-checks CHECKS_BUILD=$(ECO_BUILD)/checks LOOP_RTL="$(ECO_RTL)" \
	  LOOP_BENCH="$(ECO_SOURCES)/tb/asrc_tb.sv $(ECO_SOURCES)/tb/asrc_loop_checks.sv"

eco-mutant-kills: $(ECO_BUILD)/sources.txt
	$(MAKE) --no-print-directory mutant-kills CHECKS_BUILD=$(ECO_BUILD)/checks KILL_ROOT=$(ECO_SOURCES) \
	  KILL_RTL="$(patsubst $(ECO_SOURCES)/%,%,$(ECO_RTL))"

eco-checks: eco-equivalence eco-scan-sim eco-xprop-sim eco-flat-timing eco-clock-report eco-hold-buffers \
  eco-loop-checks eco-mutant-kills
	@echo "the project's checks ran on the ECO"

clean-eco:
	rm -rf $(ECO_BUILD)

# picture of the ECO's routed top, as of the release's
$(ECO_BUILD)/final.png: $(ECO_BUILD)/final.odb
	LAYOUT_DEF=$(ECO_BUILD)/final.def LAYOUT_IMAGE=$@ BLOCK_LEF=$(TOP_BLOCK_LEF) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/top/image.tcl > $(ECO_BUILD)/final_image.log 2>&1
