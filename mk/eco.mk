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

.PHONY: eco eco-sources eco-synth eco-edits eco-route eco-final eco-signoff eco-readback eco-spares eco-layers \
  eco-equivalence eco-scan-sim eco-xprop-sim eco-flat-timing eco-clock-report eco-hold-buffers eco-checks clean-eco \
  eco-loop-checks eco-mutant-kills eco-gating-checks eco-bit-exact

eco: $(ECO_BUILD)/final.gds
eco-sources: $(ECO_BUILD)/sources.txt
eco-synth: $(ECO_BUILD)/synth.v
eco-edits: $(ECO_BUILD)/edits.tcl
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

# The released edit list in eco/ is taken as it is, and proved again; without one, the search
# finds the edits.
ECO_EDIT_LIST ?= $(wildcard eco/edits.json)

$(ECO_BUILD)/edits.stamp: $(ECO_BUILD)/synth.stamp FORCE
	@$(call need_files,ECO edits,$(ECO_INPUTS))
	$(call top_stamp,$< $(ECO_EDIT_LIST) scripts/eco_rewire.py scripts/eco_patch.py scripts/drop_ports.py tools/eco.mk tools/eco_points.py \
	  $(TOP_BUILD)/final.v $(TOP_BUILD)/final.def $(ECO_LEFS) $(ECO_LIBS))

$(ECO_BUILD)/route.stamp: $(ECO_BUILD)/edits.stamp FORCE
	$(call top_route_stamp,$< flow/eco/rewire.tcl flow/eco/settings.tcl $(TOP_ROUTE_COMMON) $(ECO_INPUTS),wires)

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
# The points that differ are the registers whose next state the patch
# changes. The edits only move pins, of the routed cells and of the spare
# cells, and the routed netlist with them must then have no point that
# differs from the patched one.
# points that differ between a routed and a synthesized netlist: $(call eco_compare,folder,routed,synthesized)
eco_compare = rm -rf $(1) && mkdir -p $(1)/in && \
  python3 scripts/eco_patch.py pair --old $(2) --new $(3) --lef $(ECO_LEFS) --liberty $(ECO_LIBS) \
    --summary $(1)/registers.json --old-out $(1)/old.v --new-out $(1)/new.v && \
  python3 scripts/drop_ports.py $(1)/old.v $(1)/in/old.v $(ECO_SCAN_OUT) && \
  python3 scripts/drop_ports.py $(1)/new.v $(1)/in/new.v $(ECO_SCAN_OUT) && \
  $(call eco_points,$(1),$(TOP),$(ECO_LIBS),$(ECO_CLOCKS),$(ECO_SCAN_ENABLE))

$(ECO_BUILD)/edits.tcl $(ECO_BUILD)/edits.json $(ECO_BUILD)/patched.v &: $(ECO_BUILD)/edits.stamp $(ECO_BUILD)/synth.v
	@echo "compare points and edits of the ECO"
	$(call eco_compare,$(ECO_BUILD)/points,$(TOP_BUILD)/final.v,$(ECO_BUILD)/synth.v)
	python3 scripts/eco_rewire.py --old $(TOP_BUILD)/final.v --new $(ECO_BUILD)/synth.v --def $(TOP_BUILD)/final.def \
	  --lef $(ECO_LEFS) --liberty $(ECO_LIBS) --points $(ECO_BUILD)/points/points.txt \
	  --json $(ECO_BUILD)/edits.json --tcl $(ECO_BUILD)/edits.tcl --patched $(ECO_BUILD)/patched.v \
	  $(if $(ECO_EDIT_LIST),--apply $(ECO_EDIT_LIST)) > $(ECO_BUILD)/edits.log 2>&1 || { tail -5 $(ECO_BUILD)/edits.log; exit 1; }
	@tail -1 $(ECO_BUILD)/edits.log
	$(call eco_compare,$(ECO_BUILD)/proof,$(ECO_BUILD)/patched.v,$(ECO_BUILD)/synth.v)
	@test ! -s $(ECO_BUILD)/proof/points.txt || { head -5 $(ECO_BUILD)/proof/points.txt; echo "ECO edits: not proved"; exit 1; }

# layout
# The start's cells stay where they are and keep their sizes; only the nets
# whose pins the edits move are routed again. The scan chains do not change.
$(ECO_BUILD)/route.odb $(ECO_BUILD)/scan_chains.txt &: $(ECO_BUILD)/route.stamp $(ECO_BUILD)/edits.tcl
	@echo "pin moves and routes of the ECO"
	@mkdir -p $(ECO_BUILD)/reports
	$(call eco_layout,flow/eco/rewire.tcl,$(ECO_BUILD)/route.log)
	@grep -h "^eco\|^detailed_route" $(ECO_BUILD)/route.log
	cp $(TOP_BUILD)/scan_chains.txt $(ECO_BUILD)/scan_chains.txt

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

# the spares that the edits rewired, their slack and the spares left in each cluster
eco-spares: $(ECO_BUILD)/final.odb
	python3 scripts/eco_spares.py --edits $(ECO_BUILD)/edits.json --def $(ECO_BUILD)/final.def \
	  --names $(ECO_BUILD)/reports/eco_spares.txt
	ECO_SPARES=$(ECO_BUILD)/reports/eco_spares.txt $(call eco_layout,flow/eco/spares.tcl,$(ECO_BUILD)/spares.log)
	python3 scripts/eco_spares.py --edits $(ECO_BUILD)/edits.json --def $(ECO_BUILD)/final.def \
	  --slack $(ECO_BUILD)/reports/eco_spares.tsv --report $(ECO_BUILD)/reports/eco_spares_table.txt

# nets and masks that the ECO changed, against the start
eco-layers: $(ECO_BUILD)/final.def
	python3 scripts/eco_layers.py --start $(TOP_BUILD)/final.def --final $(ECO_BUILD)/final.def \
	  --lef $(TOP_TECH_LEF) --report $(ECO_BUILD)/reports/eco_layers.txt

# The routed ECO read back in a new session and routed globally afresh, beside the start read
# the same way, so that any overflow is seen to belong to the edit or to the reading.
eco-readback: $(ECO_BUILD)/final.odb
	READBACK_ODB=$(TOP_BUILD)/final.odb READBACK_NAME=start $(call eco_layout,flow/eco/readback.tcl,$(ECO_BUILD)/readback_start.log)
	READBACK_ODB=$(ECO_BUILD)/final.odb READBACK_NAME=eco $(call eco_layout,flow/eco/readback.tcl,$(ECO_BUILD)/readback_eco.log)
	@grep -h "^readback" $(ECO_BUILD)/readback_start.log $(ECO_BUILD)/readback_eco.log

# sign-off and the project's own checks on the ECO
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
	python3 scripts/clock_report.py --arrivals $(ECO_BUILD)/reports/clock_arrivals.csv \
	  --schedule $(SKEW_SCHEDULE) --grade $(GRADE) \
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

eco-gating-checks: $(ECO_BUILD)/sources.txt
	$(MAKE) --no-print-directory gating-checks CHECKS_BUILD=$(ECO_BUILD)/checks GATING_RTL="$(ECO_RTL)" \
	  GATING_BENCH="$(ECO_SOURCES)/tb/asrc_tb.sv tests/gating/gating_checks.sv"

# The patched sources against rtl/ as released, on every bench run that faults no stream. The
# fault runs are left out, since a functional ECO may change what a fault does.
ECO_BITEXACT_REF ?= HEAD
eco-bit-exact: $(ECO_BUILD)/sources.txt
	$(MAKE) --no-print-directory bit-exact BITEXACT_REF=$(ECO_BITEXACT_REF) BITEXACT_REF_PATCHES= BITEXACT_ROOT=$(ECO_SOURCES) \
	  BITEXACT_EXTRA=no BITEXACT_BUILD=$(ECO_BUILD)/bitexact

eco-checks: eco-equivalence eco-scan-sim eco-xprop-sim eco-flat-timing eco-clock-report eco-hold-buffers \
  eco-loop-checks eco-mutant-kills eco-gating-checks eco-bit-exact eco-readback eco-spares eco-layers
	@echo "the project's checks ran on the ECO"

clean-eco:
	rm -rf $(ECO_BUILD)

# picture of the ECO's routed top, as of the release's
$(ECO_BUILD)/final.png: $(ECO_BUILD)/final.odb
	LAYOUT_DEF=$(ECO_BUILD)/final.def LAYOUT_IMAGE=$@ BLOCK_LEF=$(TOP_BLOCK_LEF) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/top/image.tcl > $(ECO_BUILD)/final_image.log 2>&1
