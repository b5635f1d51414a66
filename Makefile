# Alrescha-HDR implementation

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

THREADS := 8
SYNTH_DIR := build/synth
FLOW_DIR := build/flow
SYNTH_RESULTS := $(SYNTH_DIR)/results/ihp-sg13g2/alrescha/base
SYNTH_REPORTS := $(SYNTH_DIR)/reports/ihp-sg13g2/alrescha/base
SYNTH_CONFIG := flow/synth/config.mk
# Recipes call make through SUBMAKE, never $(MAKE) by name: make -n runs every recipe line that names $(MAKE), and
# the sign-off targets' lines also run signoff. With SUBMAKE, `make -n signoff` prints the sub-makes and runs none.
# The sub-makes then get no share of a parent's -j jobserver; the flow is run without -j.
SUBMAKE = $(MAKE)
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(SYNTH_CONFIG)
KIT_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
MACRO_NAME := RM_IHPSG13_1P_512x64_c2_bm_bist
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit

ALR_RTL ?= $(abspath $(sort $(wildcard rtl/*.sv)))
export ALR_RTL
# The level whose settings the flow scripts take (flow/revision_c.mk sets c)
ALR_LEVEL := base
export ALR_LEVEL
SETTINGS := flow/scripts/settings.tcl
SDC := flow/constraints/alrescha_func.sdc flow/constraints/alrescha_shift.sdc

.PHONY: all synth floorplan scan pdn place place-report check-floorplan test-check-floorplan check-constraints ci clean-flow FORCE
all: place

# A stage reruns when the hash of its inputs changes. Each stamp holds the hashes, and the stamp
# of the stage before it is one of the inputs, so a change anywhere upstream reaches every later stage.

# Synthesis
synth: $(SYNTH_DIR)/cell_count.txt

$(SYNTH_DIR)/synth.stamp: FORCE
	@scripts/stamp.sh $@ $(ALR_RTL) $(SYNTH_CONFIG) $(SDC)

$(SYNTH_DIR)/cell_count.txt: $(SYNTH_DIR)/synth.stamp
	$(ORFS) clean_synth
	$(ORFS) synth
	tclsh scripts/count_cells.tcl $(SYNTH_REPORTS)/synth_stat.txt $@

# Floorplan
floorplan: $(FLOW_DIR)/floorplan.odb

$(FLOW_DIR)/floorplan.stamp: $(SYNTH_DIR)/synth.stamp FORCE
	@scripts/stamp.sh $@ $(SYNTH_DIR)/synth.stamp flow/scripts/floorplan.tcl $(SETTINGS)

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.stamp | $(SYNTH_DIR)/cell_count.txt
	IN_DB=$(SYNTH_RESULTS)/1_synth.odb OUT_DB=$@ $(OPENROAD) flow/scripts/floorplan.tcl 2>&1 | tee $(FLOW_DIR)/floorplan.log

# Scan replacement
scan: $(FLOW_DIR)/scan.odb

$(FLOW_DIR)/scan.stamp: $(FLOW_DIR)/floorplan.stamp FORCE
	@scripts/stamp.sh $@ $(FLOW_DIR)/floorplan.stamp flow/scripts/scan.tcl

$(FLOW_DIR)/scan.odb: $(FLOW_DIR)/scan.stamp | $(FLOW_DIR)/floorplan.odb
	IN_DB=$(FLOW_DIR)/floorplan.odb OUT_DB=$@ $(OPENROAD) flow/scripts/scan.tcl 2>&1 | tee $(FLOW_DIR)/scan.log

# Power grid
pdn: $(FLOW_DIR)/pdn.odb

$(FLOW_DIR)/pdn.stamp: $(FLOW_DIR)/scan.stamp FORCE
	@scripts/stamp.sh $@ $(FLOW_DIR)/scan.stamp flow/scripts/pdn.tcl

$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/pdn.stamp | $(FLOW_DIR)/scan.odb
	IN_DB=$(FLOW_DIR)/scan.odb OUT_DB=$@ $(OPENROAD) flow/scripts/pdn.tcl 2>&1 | tee $(FLOW_DIR)/pdn.log

# Placement
place: $(FLOW_DIR)/place.odb

$(FLOW_DIR)/place.stamp: $(FLOW_DIR)/pdn.stamp FORCE
	@scripts/stamp.sh $@ $(FLOW_DIR)/pdn.stamp flow/scripts/place.tcl flow/scripts/scan_stitch.tcl flow/scripts/spares.tcl flow/scripts/read_capture.tcl

$(FLOW_DIR)/place.odb: $(FLOW_DIR)/place.stamp | $(FLOW_DIR)/pdn.odb
	IN_DB=$(FLOW_DIR)/pdn.odb OUT_DB=$@ $(OPENROAD) flow/scripts/place.tcl 2>&1 | tee $(FLOW_DIR)/place.log

# Placement reports and picture
place-report: $(FLOW_DIR)/place.odb
	IN_DB=$(FLOW_DIR)/place.odb REPORT_DIR=$(FLOW_DIR)/reports $(OPENROAD) flow/scripts/place_report.tcl 2>&1 | tee $(FLOW_DIR)/place_report.log
	klayout -zz -r scripts/layout_picture.py -rd DEF=$(FLOW_DIR)/reports/place.def -rd OUT=$(FLOW_DIR)/reports/placed.png \
	    -rd LEFS=$(KIT_LEF)/sg13g2_tech.lef,$(KIT_LEF)/sg13g2_stdcell.lef,$(KIT_LEF)/$(MACRO_NAME).lef

# Floorplan and scan targets
# The decap goes in at routing, so it is checked only when ROUTED_DB names a routed database.
PLACED_DB ?= $(FLOW_DIR)/place.odb
ROUTED_DB ?=
check-floorplan: $(PLACED_DB)
	FLOORPLAN_DB=$(FLOW_DIR)/floorplan.odb PLACED_DB=$(PLACED_DB) $(OPENROAD) scripts/check_floorplan.tcl
	if [ -n "$(ROUTED_DB)" ]; then \
	    ROUTED_DB=$(ROUTED_DB) $(OPENROAD) scripts/check_decap.tcl; \
	else \
	    echo "check-floorplan: decap not checked, no ROUTED_DB given (the decap goes in at routing)"; \
	fi

test-check-floorplan: $(FLOW_DIR)/place.odb
	tests/check_floorplan_bad.sh $(FLOW_DIR) $(ROUTED_DB)

# Constraints, placement legality and supplies of the placed design
check-constraints: $(FLOW_DIR)/place.odb
	IN_DB=$(FLOW_DIR)/place.odb $(OPENROAD) scripts/check_constraints.tcl

# Clock gates idle in blanking, and the line store passes no stray column after a reset
.PHONY: check-clock-gate test-check-clock-gate bench-extra test-bench-table-write
check-clock-gate:
	scripts/check_clock_gate.sh

test-check-clock-gate:
	tests/check_clock_gate_bad.sh

# Bench runs outside the sign-off set: the full-size EOF_MISSING frame
bench-extra:
	scripts/run_bench_extra.sh

# The bench must fail on table writes that a frame in flight never takes
test-bench-table-write:
	tests/bench_table_write_bad.sh

# Supply feed points of the IR-drop analysis, from the routed layout
.PHONY: feed-points
feed-points: $(FLOW_DIR)/6_final.odb
	FEED_DATABASE=$< FEED_OUTPUT=signoff/alrescha_feed.toml $(OPENROAD) scripts/feed_points.tcl

# Capacitance of the decap cells, the estimate that flow/scripts/settings.tcl takes (ngspice)
.PHONY: decap-capacitance
decap-capacitance:
	scripts/decap_capacitance.sh

# Test command of the continuous integration
ci:
	scripts/ci.sh

clean-flow:
	rm -rf $(FLOW_DIR)

FORCE:
include flow/backend.mk
include flow/checks.mk
include flow/eco.mk
include flow/activity.mk
include flow/eco120.mk
include flow/rounds.mk
include flow/revision_c.mk

# Full sign-off from the sources: the base revision to GDS, signoff in full and the project's own checks, then the
# ECO rounds to 115 MHz on the base's routed database and on from there to 120 MHz, signoff and the own checks at
# each level, then signoff on every earlier round of both ECO levels (flow/rounds.mk). Revision C is built and signed
# off at 115 MHz with its own checks beside them, in build/c (flow/revision_c.mk), with its output in
# build/signoff/signoff-c.log, which is printed at the end.
# signoff's figures are recorded only by hand, with RECORD=--record.
.PHONY: signoff signoff-base signoff-eco
SIGNOFF_OUT := build/signoff/alrescha
ECO_SIGNOFF_OUT := build/signoff/alrescha_eco115
KIT_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(FLOW_HOME)/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
signoff:
	mkdir -p build/signoff
	status=0; \
	$(SUBMAKE) --no-print-directory signoff-c > build/signoff/signoff-c.log 2>&1 & c_job=$$!; \
	$(SUBMAKE) --no-print-directory signoff-base || status=1; \
	$(SUBMAKE) --no-print-directory signoff-eco || status=1; \
	$(SUBMAKE) --no-print-directory signoff-eco120 || status=1; \
	$(SUBMAKE) --no-print-directory signoff-rounds || status=1; \
	wait $$c_job || status=1; \
	cat build/signoff/signoff-c.log; \
	exit $$status

signoff-base: gds views
	status=0; \
	signoff run signoff/alrescha.toml $(RECORD) || status=1; \
	$(SUBMAKE) --no-print-directory check-clock CLOCK_DB=$(FLOW_DIR)/6_final.odb || status=1; \
	$(SUBMAKE) --no-print-directory check-floorplan test-check-floorplan ROUTED_DB=$(FLOW_DIR)/6_final.odb || status=1; \
	scripts/heavy_edge.sh $(FLOW_DIR)/6_final.odb $(SIGNOFF_OUT) || status=1; \
	tests/heavy_edge_bad.sh $(FLOW_DIR)/6_final.odb $(SIGNOFF_OUT) build/heavy_edge_bad || status=1; \
	$(SUBMAKE) --no-print-directory check-scan test-check-scan check-clock-gate || status=1; \
	NETLIST=$(SIGNOFF_OUT)/layout/final.v LIBERTY="$(KIT_LIBERTY)" sta -no_splash -exit scripts/check_macro_reset.tcl || status=1; \
	scripts/check_reset_x.sh $(SIGNOFF_OUT)/layout/final.v || status=1; \
	$(SUBMAKE) --no-print-directory check-sdc-period test-check-sdc-period || status=1; \
	scripts/check_sdc_period.sh handoff $(VIEW_DIR)/alrescha_func.sdc 9.0909 || status=1; \
	scripts/model_views.py check --views $(VIEW_DIR) --cell alrescha --macro $(MACRO_NAME) --level alrescha \
	    --report build/model_check/alrescha.txt || status=1; \
	tests/model_views_bad.sh $(VIEW_DIR) || status=1; \
	$(SUBMAKE) --no-print-directory check-antenna || status=1; \
	exit $$status

# Antenna rule on each level's GDS with the macros' own wires and gates, a diode or driver counting only from the
# metal that joins it (scripts/check_antenna_strict.sh; its bad inputs run in signoff-c and CI)
ANTENNA_DIR := build/antenna
.PHONY: check-antenna eco-check-antenna eco120-check-antenna
check-antenna:
	scripts/check_antenna_strict.sh $(FLOW_DIR)/6_final.gds alrescha $(ANTENNA_DIR)/alrescha
eco-check-antenna:
	scripts/check_antenna_strict.sh $(ECO_DIR)/final/6_final.gds alrescha $(ANTENNA_DIR)/alrescha_eco115
eco120-check-antenna:
	scripts/check_antenna_strict.sh $(ECO120_DIR)/final/6_final.gds alrescha $(ANTENNA_DIR)/alrescha_eco120

# The spare plan is judged on the base's placement: the rounds hold the spares, and the tree, repair and hold
# buffers added after placement shift the regions' shares of standard cells by more than a cluster.
signoff-eco: eco eco-views
	status=0; \
	signoff run signoff/alrescha_eco115.toml $(RECORD) || status=1; \
	$(SUBMAKE) --no-print-directory check-frozen-cells test-check-frozen-cells || status=1; \
	$(SUBMAKE) --no-print-directory check-clock CLOCK_DB=$(ECO_DIR)/final/6_final.odb || status=1; \
	$(SUBMAKE) --no-print-directory check-scan SCAN_DB=$(ECO_DIR)/final/6_final.odb SCAN_LEVEL=eco115 || status=1; \
	$(SUBMAKE) --no-print-directory check-floorplan ROUTED_DB=$(ECO_DIR)/final/6_final.odb || status=1; \
	scripts/heavy_edge.sh $(ECO_DIR)/final/6_final.odb $(ECO_SIGNOFF_OUT) || status=1; \
	NETLIST=$(ECO_SIGNOFF_OUT)/layout/final.v LIBERTY="$(KIT_LIBERTY)" sta -no_splash -exit scripts/check_macro_reset.tcl || status=1; \
	scripts/check_reset_x.sh $(ECO_SIGNOFF_OUT)/layout/final.v || status=1; \
	scripts/check_sdc_period.sh handoff $(ECO_VIEW_DIR)/alrescha_func.sdc 8.6957 || status=1; \
	scripts/model_views.py check --views $(ECO_VIEW_DIR) --cell alrescha --macro $(MACRO_NAME) --level alrescha_eco115 \
	    --report build/model_check/alrescha_eco115.txt || status=1; \
	$(SUBMAKE) --no-print-directory eco-check-antenna || status=1; \
	exit $$status
