#!/usr/bin/env bash
# Decap check from the heaviest clock edge
set -uo pipefail

fail() {
  echo "heavy_edge: FAIL, $*"
  exit 1
}

if [ $# -ne 2 ]; then
  echo "usage: scripts/heavy_edge.sh ODB SIGNOFF_OUT_DIR"
  exit 2
fi
database=$(realpath -ms "$1")
signoff_dir=$(realpath -ms "$2")
start=$(date +%s)
cd "$(dirname "$0")/.."

# Check the inputs and tools
[ -s "$database" ] || fail "no database $database"
for file in report.json parasitics/typ_1p20V_25C.spef activity/activity.tcl power/ports.sdc power/mode.sdc power/macro0.lib; do
  [ -s "$signoff_dir/$file" ] || fail "no file $signoff_dir/$file"
done
for tool in openroad python3 sha256sum timeout; do
  command -v $tool >/dev/null || fail "$tool missing"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

# Read the power run's figures and the clk_pix period it ran at
figures=$(python3 - "$signoff_dir/report.json" 2>&1 <<'PY'
import json
import re
import sys

path = sys.argv[1]
try:
    with open(path) as file:
        report = json.load(file)
except ValueError as error:
    sys.exit(f"{path} is not JSON ({error})")
figures = report.get("figures") if isinstance(report, dict) else None
if not isinstance(figures, dict):
    sys.exit(f"{path} has no figures")
values = []
for key in ("power_mw", "clock_power_mw", "sequential_power_mw"):
    value = figures.get(key)
    if not isinstance(value, (int, float)) or isinstance(value, bool) or not value > 0:
        sys.exit(f"{path} has no figure {key}")
    values.append(repr(float(value)))
items = report.get("checks", {}).get("power", {}).get("items", [])
texts = [item.get("text", "") for item in items if isinstance(item, dict) and item.get("name") == "period/clk_pix"]
match = re.search(r"runs clk_pix at ([0-9.]+) ns", texts[0]) if len(texts) == 1 else None
if not match:
    sys.exit(f"{path} has no item period/clk_pix with the period of the workload")
values.append(match.group(1))
inputs = report.get("inputs")
hashes = [digest for name, digest in inputs.items() if name.endswith(".odb")] if isinstance(inputs, dict) else []
if not hashes:
    sys.exit(f"{path} names no database among its inputs")
print(" ".join(values + hashes))
PY
) || fail "cannot take the power figures: $figures"
read -r power_mw clock_mw sequential_mw period_ns odb_hashes <<< "$figures"

# Tie the database to the power run
# The parasitics and activity are matched by name, so another build of the same netlist would give wrong figures
# without an error.
digest=$(sha256sum "$database" | cut -d' ' -f1)
case " $odb_hashes " in
  *" $digest "*) echo "heavy_edge: $(basename "$database") is the database of the power run" ;;
  *) fail "$database is not the database of the power run in $signoff_dir" ;;
esac

# Run the derivation in OpenROAD
echo "heavy_edge: deriving the decap of $database"
log=$(mktemp -t heavy_edge.XXXXXX.log)
HEAVY_DB=$database HEAVY_SIGNOFF=$signoff_dir HEAVY_POWER_MW=$power_mw HEAVY_CLOCK_MW=$clock_mw \
  HEAVY_SEQUENTIAL_MW=$sequential_mw HEAVY_PERIOD_NS=$period_ns timeout 900 \
  openroad -no_init -no_splash -threads 4 -exit scripts/heavy_edge.tcl > "$log" 2>&1
status=$?
sed -n '/^heavy_edge: /p; /^Quantity /,/^$/p' "$log"
if ! grep -q "^heavy_edge: \(PASS\|FAIL\), " "$log"; then
  tail -10 "$log"
  rm -f "$log"
  fail "OpenROAD stopped with status $status before a verdict"
fi
verdict=$(grep -c "^heavy_edge: PASS, " "$log")
rm -f "$log"
echo "heavy_edge: done in $(($(date +%s) - start)) s"
[ "$verdict" -eq 1 ] && [ $status -eq 0 ]
