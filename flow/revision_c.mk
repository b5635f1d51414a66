# Alrescha-HDR revision C: three 1024x64 macros on a smaller die, closed at 115 MHz by the flow
#
# Each target runs the base level's stage in a make of its own, with revision C's sources, synthesis settings,
# constraints, flow settings and build folders.

C_RTL := rtl/alr_sync.sv rtl/alr_reset_sync.sv rtl/alr_clock_gate.sv rtl/revision_c/alr_sram_1024x64.sv \
    rtl/alr_pixel_in.sv rtl/alr_dcg_merge.sv rtl/revision_c/alr_line_store_c.sv rtl/revision_c/alr_calib_c.sv \
    rtl/alr_normalize.sv rtl/alr_window.sv rtl/alr_direction.sv rtl/alr_fill.sv rtl/alr_mismatch.sv \
    rtl/alr_blend.sv rtl/alr_pixel_out.sv rtl/alr_regs.sv rtl/revision_c/alrescha.sv
C_FLOW_DIR := build/c/flow
C_SYNTH_DIR := build/c/synth
# The views of the signed-off layout, whose cell is alrescha as the locked bench's top, and the hand-off views,
# named alrescha_c (scripts/rename_views.py), so that a library can hold both revisions
C_VIEW_DIR := build/c/views
C_HANDOFF_DIR := build/views/c
C_MACRO := RM_IHPSG13_1P_1024x64_c2_bm_bist
C_SIGNOFF_OUT := build/signoff/alrescha_c
C_MAKE := $(MAKE) --no-print-directory ALR_LEVEL=c MACRO_NAME=RM_IHPSG13_1P_1024x64_c2_bm_bist \
    SYNTH_CONFIG=flow/synth/alrescha_c.mk 'ALR_RTL=$(abspath $(C_RTL))' \
    SYNTH_DIR=$(C_SYNTH_DIR) FLOW_DIR=$(C_FLOW_DIR) VIEW_DIR=$(C_VIEW_DIR) \
    SYNTH_RESULTS=$(C_SYNTH_DIR)/results/ihp-sg13g2/alrescha/base \
    SYNTH_REPORTS=$(C_SYNTH_DIR)/reports/ihp-sg13g2/alrescha/base \
    'SDC=flow/constraints/alrescha_c_func.sdc flow/constraints/alrescha_func.sdc flow/constraints/alrescha_shift.sdc' \
    'SETTINGS=flow/scripts/settings.tcl flow/scripts/settings_c.tcl'

# Supply feed points of revision C's IR-drop analysis, from its routed layout
c-feed-points:
	FEED_DATABASE=$(C_FLOW_DIR)/6_final.odb FEED_OUTPUT=signoff/alrescha_c_feed.toml $(OPENROAD) scripts/feed_points.tcl

.PHONY: c-feed-points c-synth c-floorplan c-place c-place-report c-cts c-route c-gds c-views c-check-floorplan c-check-constraints c-test-check-clock signoff-c
.PHONY: c-register-activity c-check-clock-gate c-test-check-clock-gate c-check-antenna test-check-antenna

c-synth:
	$(C_MAKE) synth

c-floorplan:
	$(C_MAKE) floorplan

c-place:
	$(C_MAKE) place

c-place-report:
	$(C_MAKE) place-report

c-cts:
	$(C_MAKE) cts

c-route:
	$(C_MAKE) route

c-gds:
	$(C_MAKE) gds

c-views:
	$(C_MAKE) views
	rm -rf $(C_HANDOFF_DIR)
	scripts/rename_views.py rename --from $(C_VIEW_DIR) --old alrescha --to $(C_HANDOFF_DIR) --new alrescha_c

c-check-floorplan:
	$(C_MAKE) check-floorplan

c-check-constraints:
	$(C_MAKE) check-constraints

# Clock gates idle in blanking, on revision C's RTL, bench and 1024x64 macro model (designs/alrescha_c.json)
# The workload's enabled fractions go to build/c/activity, where the check takes them from.
C_DESIGN := designs/alrescha_c.json
c-register-activity:
	ALR_DESIGN=$(C_DESIGN) scripts/register_activity.sh rtl build/c/activity

c-check-clock-gate:
	ALR_DESIGN=$(C_DESIGN) scripts/check_clock_gate.sh rtl build/c/clock_gate build/c/activity

# The check must fail on each bad case of the base level's test and on each kind of gate that revision C adds,
# held open: the line store's first, second and copy capture gates and a calibration table gate
C_NEW_GATES := 'u_line_store.g_capture[0].u_clock_gate_first' 'u_line_store.g_capture[0].u_clock_gate_second' \
    'u_line_store.g_capture[1].u_clock_gate_copy' 'u_calib.g_table[1].u_clock_gate'
c-test-check-clock-gate:
	ALR_DESIGN=$(C_DESIGN) tests/check_clock_gate_bad.sh rtl build/c/clock_gate_bad $(C_NEW_GATES)

# Antenna rule on revision C's GDS with the macros' own wires and gates, a diode or driver counting only from the
# metal that joins it (scripts/check_antenna_strict.sh), and the check's bad inputs
c-check-antenna:
	scripts/check_antenna_strict.sh $(C_FLOW_DIR)/6_final.gds alrescha build/c/antenna

test-check-antenna:
	tests/antenna_strict_bad.sh

# Sign-off of revision C: signoff in full and every own check of the base level, and the antenna rule above
C_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(FLOW_HOME)/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
signoff-c:
	$(C_MAKE) gds
	$(SUBMAKE) --no-print-directory c-views
	status=0; \
	signoff run signoff/alrescha_c.toml $(RECORD) || status=1; \
	cmp $(C_FLOW_DIR)/6_final.gds $(C_VIEW_DIR)/alrescha.gds || status=1; \
	scripts/rename_views.py check --from $(C_VIEW_DIR) --old alrescha --to $(C_HANDOFF_DIR) --new alrescha_c || status=1; \
	scripts/model_views.py check --views $(C_HANDOFF_DIR) --cell alrescha_c --macro $(C_MACRO) --level alrescha_c \
	    --report build/model_check/alrescha_c.txt || status=1; \
	$(C_MAKE) check-clock CLOCK_DB=$(C_FLOW_DIR)/6_final.odb || status=1; \
	$(SUBMAKE) --no-print-directory c-test-check-clock THREADS=4 || status=1; \
	$(C_MAKE) check-floorplan ROUTED_DB=$(C_FLOW_DIR)/6_final.odb || status=1; \
	tests/check_floorplan_c_bad.sh $(C_FLOW_DIR) || status=1; \
	tests/check_line_store_c.sh || status=1; \
	$(SUBMAKE) --no-print-directory c-register-activity c-check-clock-gate c-test-check-clock-gate || status=1; \
	ALR_LEVEL=c scripts/heavy_edge.sh $(C_FLOW_DIR)/6_final.odb $(C_SIGNOFF_OUT) || status=1; \
	ALR_MACRO=RM_IHPSG13_1P_1024x64_c2_bm_bist $(C_MAKE) check-scan SCAN_DB=$(C_FLOW_DIR)/6_final.odb SCAN_LEVEL=c || status=1; \
	NETLIST=$(C_SIGNOFF_OUT)/layout/final.v LIBERTY="$(C_LIBERTY)" ALR_MACRO=RM_IHPSG13_1P_1024x64_c2_bm_bist ALR_MACRO_COUNT=3 \
	    sta -no_splash -exit scripts/check_macro_reset.tcl || status=1; \
	ALR_MACRO=RM_IHPSG13_1P_1024x64_c2_bm_bist XCHECK_DIR=build/c/xcheck scripts/check_reset_x.sh $(C_SIGNOFF_OUT)/layout/final.v || status=1; \
	ALR_LEVEL=c scripts/check_sdc_period.sh source $(C_FLOW_DIR)/place.odb flow/constraints/alrescha_c_func.sdc 8.6957 || status=1; \
	ALR_LEVEL=c scripts/check_sdc_period.sh handoff $(C_HANDOFF_DIR)/alrescha_c_func.sdc 8.6957 || status=1; \
	$(SUBMAKE) --no-print-directory c-check-antenna || status=1; \
	$(SUBMAKE) --no-print-directory test-check-antenna || status=1; \
	exit $$status

# The clock check must fail when a macro's clock leaves the window before its capture flops
c-test-check-clock:
	mkdir -p $(C_FLOW_DIR)
	ALR_LEVEL=c CHECK_DATABASE=$(C_FLOW_DIR)/4_cts.odb CHECK_CORNER=slow MACRO_WINDOW_NS="0.3 0.5" \
	    $(OPENROAD) scripts/check_clock.tcl 2>&1 | tee $(C_FLOW_DIR)/test_check_clock.log; \
	    test $${PIPESTATUS[0]} -ne 0
	grep -q "leads them by .* (window 0.300 to 0.500): FAIL" $(C_FLOW_DIR)/test_check_clock.log
	@echo "c-test-check-clock: check_clock failed on a macro clock outside a 0.3 to 0.5 ns window, as it must"
