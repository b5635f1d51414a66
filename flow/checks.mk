# Alrescha-HDR scan and ECO checks

SCAN_DB ?= $(FLOW_DIR)/6_final.odb

.PHONY: check-scan test-check-scan

# Trace and shift every scan chain of the netlist
# Every level names its database 6_final.odb, so each level works in a folder of its own (SCAN_LEVEL: base, eco115 or
# eco120), and checks of two levels at once under make -j keep apart.
SCAN_LEVEL ?= base
check-scan: $(SCAN_DB)
	SCAN_CHECK_DIR=build/scan_check/$(SCAN_LEVEL) scripts/check_scan_shift.sh $(SCAN_DB)

# The scan check must shift a spare flop spliced in through a scan multiplexer, and fail on a cut chain, a flop held
# in reset, a stray flop without scan, and a splice with its select on a tie, its Q open or no multiplexer
test-check-scan: $(SCAN_DB)
	tests/check_scan_shift_bad.sh $(SCAN_DB)

# Frozen macros and sequential cells of the timing ECO
# Neither database is a prerequisite, so that a check never starts a rebuild of the start that it compares with.
FROZEN_START_DB ?= $(FLOW_DIR)/6_final.odb
FROZEN_DB ?= build/eco/final/6_final.odb

.PHONY: check-frozen-cells test-check-frozen-cells

# Hold every macro and sequential cell of the revision to the start
check-frozen-cells:
	START_DB=$(FROZEN_START_DB) REVISION_DB=$(FROZEN_DB) \
	    openroad -no_init -no_splash -threads 4 -exit scripts/check_frozen_cells.tcl

# The frozen cell check must fail on a moved, a resized, a removed and an added flop, a moved, a re-tied, a removed
# and an added spare, and an unknown spare in the list of used spares
test-check-frozen-cells:
	tests/check_frozen_cells_bad.sh $(FROZEN_START_DB)

# Each level's SDC gives its own pixel period, and a PIX_PERIOD_NS in the environment stops its read
.PHONY: check-sdc-period test-check-sdc-period
SDC_PERIOD_DB ?= $(FLOW_DIR)/place.odb
check-sdc-period: $(SDC_PERIOD_DB)
	scripts/check_sdc_period.sh source $(SDC_PERIOD_DB) flow/constraints/alrescha_func.sdc 9.0909
	scripts/check_sdc_period.sh source $(SDC_PERIOD_DB) flow/constraints/alrescha_eco115_func.sdc 8.6957
	scripts/check_sdc_period.sh source $(SDC_PERIOD_DB) flow/constraints/alrescha_eco120_func.sdc 8.3333

test-check-sdc-period: $(SDC_PERIOD_DB)
	tests/check_sdc_period_bad.sh $(SDC_PERIOD_DB)
