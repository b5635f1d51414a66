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
C_VIEW_DIR := build/views/c
C_SIGNOFF_OUT := build/signoff/alrescha_c
C_MAKE := $(MAKE) --no-print-directory ALR_LEVEL=c \
    SYNTH_CONFIG=flow/synth/alrescha_c.mk 'ALR_RTL=$(abspath $(C_RTL))' \
    SYNTH_DIR=$(C_SYNTH_DIR) FLOW_DIR=$(C_FLOW_DIR) VIEW_DIR=$(C_VIEW_DIR) \
    SYNTH_RESULTS=$(C_SYNTH_DIR)/results/ihp-sg13g2/alrescha/base \
    SYNTH_REPORTS=$(C_SYNTH_DIR)/reports/ihp-sg13g2/alrescha/base \
    'SDC=flow/constraints/alrescha_c_func.sdc flow/constraints/alrescha_func.sdc flow/constraints/alrescha_shift.sdc' \
    'SETTINGS=flow/scripts/settings.tcl flow/scripts/settings_c.tcl'

.PHONY: c-synth c-floorplan c-place c-place-report c-cts c-route c-gds c-views signoff-c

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
