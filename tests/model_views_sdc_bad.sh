#!/usr/bin/env bash
# The model check's reading of a hand-off SDC, on small SDCs made here: a faithful one gives each port its clock and
# period; a command that the check does not know, a port delay in another form, one clock only, and a missing SDC
# must each stop it. (Its bad models need a routed database: tests/model_views_bad.sh, run by make signoff.)
#   tests/model_views_sdc_bad.sh [WORK]
set -uo pipefail
cd "$(dirname "$0")/.."

work=${1:-build/tests/model_views_sdc_bad}
passed=0
failed=0
rm -rf "$work"
mkdir -p "$work"

good() {
    cat <<'SDC'
current_design alrescha
create_clock -name clk_pix -period 9.0909 [get_ports {clk_pix}]
set_clock_uncertainty -setup 0.2730 clk_pix
create_clock -name clk_reg -period 41.6660 [get_ports {clk_reg}]
set_propagated_clock [get_clocks {clk_pix}]
set_max_delay -ignore_clock_latency\
    -from [get_clocks {clk_pix}]\
    -to [get_clocks {clk_reg}] 8.0000
set_input_delay 4.5454 -clock [get_clocks {clk_pix}] -max -add_delay -reference_pin [get_pins {u_a.q$_DFF_P_/CLK}] [get_ports {pix_in_data[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay [get_ports {reg_ack}]
set_timing_derate -late 1.0500
set_load -pin_load 0.0100 [get_ports {reg_ack}]
SDC
}

# Read an SDC as the check does, and print what it gives
read_sdc() {
    python3 - "$1" <<'PY'
import sys
sys.path.insert(0, "scripts")
import model_views
text, periods, ports = model_views.arc_context(sys.argv[1], True)
print("periods", sorted(periods.items()))
print("ports", sorted(ports.items()))
print(text)
PY
}

expect_fail() {
    local label=$1 pattern=$2
    shift 2
    local output
    if output=$("$@" 2>&1); then
        echo "FAIL $label: the reading passed"
        failed=$((failed + 1))
    elif grep -qF -- "$pattern" <<<"$output"; then
        echo "PASS $label: $(grep -m1 -F -- "$pattern" <<<"$output")"
        passed=$((passed + 1))
    else
        echo "FAIL $label: no line with '$pattern':"
        tail -5 <<<"$output"
        failed=$((failed + 1))
    fi
}

good > "$work/good.sdc"
if output=$(read_sdc "$work/good.sdc" 2>&1) \
    && grep -qF "ports [('pix_in_data[0]', 'clk_pix'), ('reg_ack', 'clk_reg')]" <<<"$output" \
    && grep -qF "set_input_delay 0 -clock clk_pix -max -add_delay [get_ports {pix_in_data[0]}]" <<<"$output" \
    && grep -qF "set_false_path -from [get_clocks clk_pix] -to [get_clocks clk_reg]" <<<"$output" \
    && ! grep -q "uncertainty\|set_max_delay\|reference_pin" <<<"$output"; then
    echo "PASS good: both ports read with their clocks, delays at 0, no uncertainty or bound"
    passed=$((passed + 1))
else
    echo "FAIL good: the faithful SDC was not read as expected"
    echo "$output" | head -20
    failed=$((failed + 1))
fi

{ good; echo "set_disable_timing [get_cells u_a]"; } > "$work/unknown.sdc"
expect_fail unknown_command "unread command: set_disable_timing" read_sdc "$work/unknown.sdc"
{ good; echo "set_input_delay 1.0 -clock [get_clocks {clk_pix}] -max [get_ports {pix_in_sof}]"; } > "$work/form.sdc"
expect_fail delay_form "unread port delay: set_input_delay 1.0" read_sdc "$work/form.sdc"
good | grep -v clk_reg > "$work/one_clock.sdc"
expect_fail one_clock "1 clocks, expected clk_pix and clk_reg" read_sdc "$work/one_clock.sdc"
expect_fail missing "no view $work/none.sdc" read_sdc "$work/none.sdc"

echo "model_views_sdc_bad: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 5 ]
