#!/usr/bin/env bash
# The flow's macro diodes on revision C's placed database: with them, every gate at a macro edge has a diode of its
# net within reach, the placement stays legal and a second pass adds none; without them, or with one
# taken away, the stage's report fails and names the gate
set -uo pipefail
cd "$(dirname "$0")/.."

db=${1:-build/c/flow/place.odb}
work=build/tests/macro_diodes
passed=0
failed=0
mkdir -p "$work"
[ -s "$db" ] || { echo "macro_diodes_bad: no database $db"; echo "macro_diodes_bad: 0 passed, 1 failed"; exit 1; }

run_case() {
    DIODE_DB=$db DIODE_CASE=$1 ALR_LEVEL=c openroad -no_init -no_splash -threads 4 -exit tests/macro_diodes/run.tcl \
        > "$work/$1.log" 2>&1
}
record() {
    if [ "$1" = ok ]; then
        echo "PASS $2"
        passed=$((passed + 1))
    else
        echo "FAIL $2"
        failed=$((failed + 1))
        tail -5 "$work/$3.log"
    fi
}

if run_case protect && grep -q "macro_diodes: test: .* 0 without one within" "$work/protect.log"; then
    record ok "protect: $(grep -m1 'macro_diodes: test: .* diodes added' "$work/protect.log")" protect
else
    record bad "protect: expected every gate within reach, a legal placement and no second diodes" protect
fi
if ! run_case bare && grep -q "no diode within reach of" "$work/bare.log"; then
    record ok "bare: $(grep -m1 -o 'macro_diodes: test: [0-9]* gates.*' "$work/bare.log" | cut -c1-160)" bare
else
    record bad "bare: expected the report to fail without diodes" bare
fi
if ! run_case removed && grep -q "no diode within reach of" "$work/removed.log"; then
    record ok "removed: $(grep -m1 'removing' "$work/removed.log"); $(grep -m1 -o '[0-9]* without one within' "$work/removed.log")" removed
else
    record bad "removed: expected the report to fail with one diode taken away" removed
fi
echo "macro_diodes_bad: $passed passed, $failed failed"
[ $failed -eq 0 ]
