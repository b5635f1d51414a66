#!/usr/bin/env bash
# The round gate on bad inputs: runs that did not complete or are not proved equivalent must fail it, and a round
# that fails only setup must pass it
set -uo pipefail
cd "$(dirname "$0")/.."

work=build/tests/judge_rounds
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

# A small report in the form of signoff's report.json, with the edits that a case names
make_run() {
    local dir=$1 edit=$2 rc=${3:-1}
    mkdir -p "$work/$dir/timing/func/slow_1p08V_125C"
    python3 - "$work/$dir" "$edit" <<'PY'
import json, sys
out, edit = sys.argv[1], sys.argv[2]
items = lambda names, status="pass": [{"name": n, "status": status, "text": f"{n} ok"} for n in names]
report = {
    "version": "test", "name": "alrescha_eco120-round4", "top": "alrescha", "verdict": "FAIL", "release": False,
    "not_run": [],
    "figures": {"setup_slack_func_slow_1p08V_125C_ns": -0.2, "hold_slack_func_fast_1p32V_m40C_ns": 0.08,
                "eco_touched_cells_pct": 0.3, "cells_added": 47, "cells_resized": 36, "cells_moved": 27,
                "cells_removed": 0, "power_mw": 37.7, "hold_slack_ns": 0.03},
    "checks": {
        "equiv": {"status": "pass", "seconds": 1, "items": items(["ports", "outputs", "registers", "clocks", "resets", "macros"]),
                  "figures": {}, "notes": []},
        "slack": {"status": "fail", "seconds": 1, "items": [{"name": "setup/func/slow_1p08V_125C", "status": "fail",
                  "text": "-0.2 ns (at least 0), a/Q to b/D; 2 of 3 endpoints miss, by 0.3 ns in all"}], "figures": {}, "notes": []},
        "drc": {"status": "pass", "seconds": 1, "items": items(["violations"]), "figures": {}, "notes": []},
    },
    "inputs": {},
}
if edit == "not_equivalent":
    report["checks"]["equiv"]["status"] = "fail"
    report["checks"]["equiv"]["items"][2] = {"name": "registers", "status": "fail", "text": "3326 of 3327 registers' next states proved equal"}
elif edit == "equiv_missing":
    del report["checks"]["equiv"]
elif edit == "equiv_item_missing":
    report["checks"]["equiv"]["items"] = report["checks"]["equiv"]["items"][:5]
elif edit == "error_item":
    report["checks"]["drc"]["status"] = "error"
    report["checks"]["drc"]["items"] = [{"name": "violations", "status": "error", "text": "klayout crashed"}]
elif edit == "not_run":
    report["not_run"] = ["lvs"]
elif edit == "partial":
    report["verdict"] = "PARTIAL"
elif edit == "count_differs":
    report["checks"]["slack"]["items"][0]["text"] = "-0.2 ns (at least 0), a/Q to b/D; 3 of 3 endpoints miss, by 0.3 ns in all"
elif edit == "figure_missing":
    del report["figures"]["eco_touched_cells_pct"]
if edit != "no_report":
    json.dump(report, open(f"{out}/report.json", "w"))
if edit != "no_slacks":
    with open(f"{out}/timing/func/slow_1p08V_125C/sta.tsv", "w") as tsv:
        tsv.write("slack\tmax\tsetup\t0\t-0.2\ta/D\tb/Q\nslack\tmax\tsetup\t0\t-0.1\tc/D\tb/Q\nslack\tmax\tsetup\t0\t0.3\td/D\tb/Q\n")
        if edit == "bad_slack":
            tsv.write("slack\tmax\tsetup\t0\tnan-ish\te/D\tb/Q\n")
PY
    [ "$rc" = none ] || echo "rc=$rc seconds=10 threads=5" > "$work/$dir.status"
}

expect() {
    local label=$1 want=$2 pattern=$3
    shift 3
    local output rc
    output=$(scripts/judge_rounds.py "$@" 2>&1)
    rc=$?
    if [ "$want" = fail ] && [ $rc -eq 0 ]; then
        echo "FAIL $label: the gate passed"; failed=$((failed + 1)); return
    fi
    if [ "$want" = pass ] && [ $rc -ne 0 ]; then
        echo "FAIL $label: the gate failed:"; tail -3 <<<"$output"; failed=$((failed + 1)); return
    fi
    if grep -qF -- "$pattern" <<<"$output"; then
        echo "PASS $label: $(grep -m1 -F -- "$pattern" <<<"$output")"; passed=$((passed + 1))
    else
        echo "FAIL $label: no line matching '$pattern':"; tail -3 <<<"$output"; failed=$((failed + 1))
    fi
}

make_run good setup_only 1
expect setup_only pass "round4: FAIL, setup -0.200 ns, TNS -0.300 ns, 2 failing" round4=$work/good
make_run not_equivalent not_equivalent 1
expect not_equivalent fail "not proved equivalent: registers (fail" round4=$work/not_equivalent
make_run equiv_missing equiv_missing 1
expect equiv_missing fail "no equivalence check in the report" round4=$work/equiv_missing
make_run equiv_item_missing equiv_item_missing 1
expect equiv_item_missing fail "equivalence items missing: macros" round4=$work/equiv_item_missing
make_run error_item error_item 1
expect error_item fail "drc:violations could not be judged: klayout crashed" round4=$work/error_item
make_run not_run not_run 1
expect not_run fail "checks not run: lvs" round4=$work/not_run
make_run partial partial 0
expect partial fail "verdict PARTIAL: not a whole sign-off" round4=$work/partial
make_run figure_missing figure_missing 1
expect figure_missing fail "figure eco_touched_cells_pct missing from the report" round4=$work/figure_missing
make_run count_differs count_differs 1
expect count_differs fail "but signoff's setup item says: 3 of 3 endpoints miss" round4=$work/count_differs
make_run no_report no_report 1
expect no_report fail "no report $work/no_report/report.json" round4=$work/no_report
make_run no_slacks no_slacks 1
expect no_slacks fail "no $work/no_slacks/timing/func/slow_1p08V_125C/sta.tsv" round4=$work/no_slacks
make_run bad_slack bad_slack 1
expect bad_slack fail "unparsed slack line" round4=$work/bad_slack
make_run timed_out setup_only 124
expect timed_out fail "timed out after 10 s" round4=$work/timed_out
make_run crashed setup_only 139
expect crashed fail "signoff exited 139" round4=$work/crashed
make_run no_status setup_only none
expect no_status fail "no status file $work/no_status.status" round4=$work/no_status
expect last_without_status pass "round4: FAIL" --last round4=$work/no_status
expect nothing fail "no run named"

# The runner on a level that does not exist: it must fail, and the gate must then find no status
if scripts/signoff_rounds.sh "$work/runner" alrescha_nolevel:round4 > "$work/runner.log" 2>&1; then
    echo "FAIL runner_unknown_level: the runner passed"; failed=$((failed + 1))
elif grep -qF "no signoff/alrescha_nolevel.toml" "$work/runner.log"; then
    echo "PASS runner_unknown_level: $(grep -m1 -F "no signoff/alrescha_nolevel.toml" "$work/runner.log")"; passed=$((passed + 1))
else
    echo "FAIL runner_unknown_level: $(tail -2 "$work/runner.log")"; failed=$((failed + 1))
fi
expect runner_no_status fail "no status file $work/runner/alrescha_nolevel-round4.status" round4=$work/runner/alrescha_nolevel-round4
expect one_bad_of_two fail "1 of 2 runs complete and proved equivalent" round4=$work/good round5=$work/not_equivalent

echo "judge_rounds_bad: $passed passed, $failed failed"
[ "$failed" -eq 0 ] || { echo "judge_rounds_bad: FAIL"; exit 1; }
echo "judge_rounds_bad: PASS"
