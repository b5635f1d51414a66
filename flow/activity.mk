# Alrescha-HDR register activity

.PHONY: register-activity test-register-activity

# Measure each register's loads and each clock gate's enabled fraction on the bench's workload window
# The tables go to build/activity, where check-clock-gate takes the gates' fractions from.
register-activity:
	scripts/register_activity.sh

# The measurement must fail on a missing tool or file, a register that the monitor cannot find, a failing bench,
# and bench or monitor output without the figures, with an unparsed line, a register left out or no cycle
test-register-activity:
	tests/register_activity_bad.sh
