# Alrescha-HDR scan checks

SCAN_DB ?= $(FLOW_DIR)/6_final.odb

.PHONY: check-scan test-check-scan

# Trace and shift every scan chain of the netlist
check-scan: $(SCAN_DB)
	scripts/check_scan_shift.sh $(SCAN_DB)

# The scan check must fail on a cut chain and on a flop held in reset
test-check-scan: $(SCAN_DB)
	tests/check_scan_shift_bad.sh $(SCAN_DB)
