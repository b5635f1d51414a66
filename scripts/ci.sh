#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""

# Run one step and count it
step() {
  local name=$1
  shift
  echo "=== ci: $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== ci: $name passed"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "=== ci: $name FAILED"
  fi
}

# Check that a signoff run ended with an allowed verdict
signoff_step() {
  local config=$1
  local out=$2
  shift 2
  signoff run "$config" "$@" --out "$out" 2>&1 | tee "$out.log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && grep -Eq "^SIGNOFF (PASS|PARTIAL|OPEN)" "$out.log"
}

mkdir -p build/ci
netlist=build/synth/results/ihp-sg13g2/alrescha/base/1_2_yosys.v
kit_lib=$FLOW_HOME/platforms/ihp-sg13g2/lib
export LIBERTY="$kit_lib/sg13g2_stdcell_slow_1p08V_125C.lib $kit_lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"

step function signoff_step signoff/alrescha.toml build/ci/function --only lock,design,bench,coverage,mutants
step clock-gate make check-clock-gate
step test-clock-gate make test-check-clock-gate
step register-activity make register-activity
step test-register-activity make test-register-activity
step bench-extra make bench-extra
step test-bench-table-write make test-bench-table-write
step test-extra-bench tests/extra_bench_bad.sh build/ci/extra_bench_bad
step place make place
step constraints make check-constraints
step test-constraints tests/check_constraints_bad.sh build/flow/place.odb
step sdc-period make check-sdc-period
step test-sdc-period make test-check-sdc-period
step early signoff_step signoff/alrescha.toml build/ci/early --early build/flow/place.odb
step early-eco115 signoff_step signoff/alrescha_eco115.toml build/ci/early_eco115 --early build/flow/place.odb
step early-eco120 signoff_step signoff/alrescha_eco120.toml build/ci/early_eco120 --early build/flow/place.odb
step test-frozen-cells tests/check_frozen_cells_bad.sh build/flow/place.odb
step test-judge-rounds tests/judge_rounds_bad.sh
step floorplan make check-floorplan
step test-floorplan make test-check-floorplan
step scan scripts/check_scan_shift.sh build/flow/place.odb
step test-scan tests/check_scan_shift_bad.sh build/flow/place.odb
step macro-reset env NETLIST=$netlist sta -no_splash -exit scripts/check_macro_reset.tcl
step test-macro-reset tests/check_macro_reset_bad.sh $netlist
step reset-x scripts/check_reset_x.sh $netlist
step test-reset-x tests/check_reset_x_bad.sh $netlist

# Hand-off views: the rename check and the model check's SDC reading on small inputs made by the tests
step test-rename-views tests/rename_views_bad.sh build/ci/rename_views_bad
step test-model-views-sdc tests/model_views_sdc_bad.sh build/ci/model_views_sdc_bad

# Revision C: bench, flow through placement with its checks, and the early sign-off
step function-c signoff_step signoff/alrescha_c.toml build/ci/function_c --only lock,design,bench
step line-store-c tests/check_line_store_c.sh build/ci/line_store_c
step register-activity-c make c-register-activity
step clock-gate-c make c-check-clock-gate
step test-clock-gate-c make c-test-check-clock-gate
step place-c make c-place
step test-macro-diodes tests/macro_diodes_bad.sh build/c/flow/place.odb
step constraints-c make c-check-constraints
step floorplan-c make c-check-floorplan
step test-floorplan-c tests/check_floorplan_c_bad.sh build/c/flow
step early-c signoff_step signoff/alrescha_c.toml build/ci/early_c --early build/c/flow/place.odb
step test-antenna make test-check-antenna

echo "ci: failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
