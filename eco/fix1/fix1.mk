# Alrescha-HDR metal-only change 1

FIX1_DIR := build/fix1
FIX1_SRC := $(FIX1_DIR)/src
FIX1_PATCHES := eco/fix1/rtl.patch eco/fix1/model.patch eco/fix1/tb.patch
FIX1_SYNTH_DIR := $(FIX1_DIR)/synth
FIX1_SYNTH_RESULTS := $(FIX1_SYNTH_DIR)/results/ihp-sg13g2/alrescha/base
FIX1_RTL := $(abspath $(patsubst rtl/%,$(FIX1_SRC)/rtl/%,$(sort $(wildcard rtl/*.sv))))

.PHONY: fix1-sources fix1-synth

# Patched copy of the frozen RTL, model and bench
fix1-sources: $(FIX1_SRC)/sources.done

$(FIX1_DIR)/sources.stamp: FORCE
	@scripts/stamp.sh $@ $(sort $(wildcard rtl/*.sv)) model/alr_model_pkg.sv tb/alrescha_tb.sv $(FIX1_PATCHES)

$(FIX1_SRC)/sources.done: $(FIX1_DIR)/sources.stamp
	rm -rf $(FIX1_SRC)
	mkdir -p $(FIX1_SRC)
	cp -r rtl model tb $(FIX1_SRC)/
	for patch in $(FIX1_PATCHES); do \
	    patch -d $(FIX1_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	touch $@

# Synthesis of the patched RTL, the reference of equivalence at the metal revisions
fix1-synth: $(FIX1_SYNTH_DIR)/cell_count.txt

$(FIX1_DIR)/synth.stamp: $(FIX1_DIR)/sources.stamp FORCE
	@scripts/stamp.sh $@ $(FIX1_DIR)/sources.stamp flow/synth/config.mk $(SDC)

$(FIX1_SYNTH_DIR)/cell_count.txt: $(FIX1_DIR)/synth.stamp | $(FIX1_SRC)/sources.done
	$(ORFS) WORK_HOME=$(CURDIR)/$(FIX1_SYNTH_DIR) ALR_RTL="$(FIX1_RTL)" clean_synth
	$(ORFS) WORK_HOME=$(CURDIR)/$(FIX1_SYNTH_DIR) ALR_RTL="$(FIX1_RTL)" synth
	tclsh scripts/count_cells.tcl $(FIX1_SYNTH_DIR)/reports/ihp-sg13g2/alrescha/base/synth_stat.txt $@

# Metal change on each routed revision
# A stage depends on its start's stamp, so the release 1.1 layouts that it starts from are built first.
FIX1_SCRIPTS := eco/fix1/metal.tcl eco/fix1/route_held.tcl $(SETTINGS) flow/scripts/finish.tcl
.PHONY: fix1 fix1-views

fix1: $(FIX1_DIR)/base/6_final.gds $(FIX1_DIR)/eco115/6_final.gds

$(FIX1_DIR)/base.stamp: $(FLOW_DIR)/gds.stamp FORCE
	@scripts/stamp.sh $@ $(FLOW_DIR)/gds.stamp $(FIX1_SCRIPTS)

$(FIX1_DIR)/base/6_final.gds: $(FIX1_DIR)/base.stamp | $(FLOW_DIR)/6_final.gds
	rm -rf $(FIX1_DIR)/base
	mkdir -p $(FIX1_DIR)/base
	IN_DB=$(FLOW_DIR)/6_final.odb OUT_DIR=$(FIX1_DIR)/base PICTURE=runs/routed-fix1-base.png THREADS=$(THREADS) \
	    $(OPENROAD) eco/fix1/metal.tcl 2>&1 | tee $(FIX1_DIR)/base.log

$(FIX1_DIR)/eco115.stamp: $(ECO_DIR)/$(ECO_LAST).stamp FORCE
	@scripts/stamp.sh $@ $(ECO_DIR)/$(ECO_LAST).stamp $(FIX1_SCRIPTS)

$(FIX1_DIR)/eco115/6_final.gds: $(FIX1_DIR)/eco115.stamp | $(ECO_DIR)/$(ECO_LAST)/6_final.gds
	rm -rf $(FIX1_DIR)/eco115
	mkdir -p $(FIX1_DIR)/eco115
	IN_DB=$(ECO_DIR)/final/6_final.odb OUT_DIR=$(FIX1_DIR)/eco115 PICTURE=runs/routed-fix1-eco115.png THREADS=$(THREADS) \
	    $(OPENROAD) eco/fix1/metal.tcl 2>&1 | tee $(FIX1_DIR)/eco115.log

# Hand-off views of both metal revisions, with the used spares marked
fix1-views: build/views/fix1_base/views.done build/views/fix1_eco115/views.done

build/views/fix1_%/views.stamp: $(FIX1_DIR)/%.stamp FORCE
	@scripts/stamp.sh $@ $(FIX1_DIR)/$*.stamp flow/scripts/views.tcl

build/views/fix1_%/views.done: build/views/fix1_%/views.stamp | $(FIX1_DIR)/%/6_final.gds
	rm -f $@
	sdc=$$(case $* in base) echo flow/constraints/alrescha_func.sdc;; eco115) echo flow/constraints/alrescha_eco115_func.sdc;; esac); \
	for corner in slow typ fast; do \
	    VIEW_CORNER=$$corner VIEW_SDC=$$sdc IN_DB=$(FIX1_DIR)/$*/6_final.odb USED_SPARES=$(FIX1_DIR)/$*/spares_used.csv \
	        VIEW_DIR=build/views/fix1_$* $(OPENROAD) flow/scripts/views.tcl 2>&1 | tee build/views/fix1_$*/views_$$corner.log || exit 1; \
	done
	VIEW_CORNER=slow VIEW_MODE=shift IN_DB=$(FIX1_DIR)/$*/6_final.odb USED_SPARES=$(FIX1_DIR)/$*/spares_used.csv \
	    VIEW_DIR=build/views/fix1_$* $(OPENROAD) flow/scripts/views.tcl 2>&1 | tee build/views/fix1_$*/views_shift.log
	cp $(FIX1_DIR)/$*/6_final.gds build/views/fix1_$*/alrescha.gds
	touch $@
.PRECIOUS: build/views/fix1_%/views.stamp

# Sign-off of both metal revisions, the project's own checks and the new paths at each corner
.PHONY: signoff-fix1 test-metal-pins
signoff-fix1: signoff-fix1-base signoff-fix1-eco115

signoff-fix1-%: fix1-synth fix1-views
	status=0; \
	level=$$(case $* in base) echo alrescha_fix1;; eco115) echo alrescha_eco115_fix1;; esac); \
	revision=$(FIX1_DIR)/$*; \
	period=$$(case $* in base) echo 9.0909;; eco115) echo 8.6957;; esac); \
	start=$$(case $* in base) echo $(FLOW_DIR)/6_final.def;; eco115) echo $(ECO_DIR)/final/6_final.def;; esac); \
	signoff run signoff/$$level.toml $(RECORD) || status=1; \
	$(MAKE) --no-print-directory check-clock CLOCK_DB=$$revision/6_final.odb || status=1; \
	$(MAKE) --no-print-directory check-scan SCAN_DB=$$revision/6_final.odb || status=1; \
	$(MAKE) --no-print-directory check-floorplan PLACED_DB=$$revision/6_final.odb ROUTED_DB=$$revision/6_final.odb \
	    USED_SPARES=$$revision/spares_used.csv || status=1; \
	scripts/check_clock_gate.sh $(FIX1_SRC)/rtl $$revision/clock_gate || status=1; \
	NETLIST=build/signoff/$$level/layout/final.v LIBERTY="$(KIT_LIBERTY)" sta -no_splash -exit scripts/check_macro_reset.tcl || status=1; \
	scripts/check_reset_x.sh build/signoff/$$level/layout/final.v || status=1; \
	python3 eco/fix1/check_metal.py $$start $$revision build/signoff/$$level/report.json || status=1; \
	tests/check_metal_bad.sh $$start $$revision || status=1; \
	klayout -b -r eco/fix1/layer_diff.py -rd START=$${start%.def}.gds -rd REVISION=$$revision/6_final.gds \
	    -rd REPORT=$$revision/layers.txt -rd PICTURE=runs/fix1-changes-$*.png -rd WINDOW=1150,150,1900,650 || status=1; \
	tests/layer_diff_bad.sh $${start%.def}.gds || status=1; \
	tests/metal_spares_taken.sh $$revision || status=1; \
	for corner in slow fast; do \
	    spef=build/signoff/$$level/parasitics/$$(case $$corner in slow) echo slow_1p08V_125C;; fast) echo fast_1p32V_m40C;; esac).spef; \
	    for mode in func shift; do \
	        TIME_DATABASE=$$revision/6_final.odb TIME_SPEF=$$spef TIME_CORNER=$$corner TIME_MODE=$$mode PIX_PERIOD_NS=$$period \
	            TIME_REPORT=$$revision/paths_$${corner}_$$mode.rpt PINS_MOVED=$$revision/pins_moved.txt \
	            SPARES_USED=$$revision/spares_used.csv $(OPENROAD) eco/fix1/new_paths.tcl > $$revision/paths_$${corner}_$$mode.log 2>&1 \
	            || { echo "new_paths: $$corner $$mode failed"; status=1; }; \
	    done; \
	done; \
	TIME_DATABASE=$$revision/6_final.odb TIME_SPEF=build/signoff/$$level/parasitics/slow_1p08V_125C.spef TIME_CORNER=slow \
	    TIME_MODE=func PIX_PERIOD_NS=2.0 TIME_REPORT=$$revision/paths_bad.rpt PINS_MOVED=$$revision/pins_moved.txt \
	    SPARES_USED=$$revision/spares_used.csv $(OPENROAD) eco/fix1/new_paths.tcl > $$revision/paths_bad.log 2>&1 \
	    && { echo "new_paths: FAIL, a 2 ns pixel period passed"; status=1; } \
	    || echo "new_paths: fails at a 2 ns pixel period, as it must"; \
	exit $$status

# The metal script must fail on a pin move that the change does not need
test-metal-pins:
	tests/metal_pins_bad.sh $(FLOW_DIR)/6_final.odb
