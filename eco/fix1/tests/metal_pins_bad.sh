#!/usr/bin/env bash
# Metal script against an unneeded pin move
#
# Usage: tests/metal_pins_bad.sh ROUTED.odb
set -uo pipefail
cd "$(dirname "$0")/.."

database=${1:-}
[ -s "$database" ] || { echo "metal_pins_bad: no database $database"; exit 1; }
work=build/tests/metal_pins
rm -rf "$work"
mkdir -p "$work"

# Run the netlist edit alone, once as planned and once with one more pin moved
run() {
  IN_DB=$database OUT_DIR=$work/$1 FIX1_STOP=netlist "${@:2}" \
    openroad -no_init -no_splash -threads 4 -exit eco/fix1/metal.tcl > "$work/$1.log" 2>&1
}

echo "metal_pins_bad: planned change"
run good || { tail -5 "$work/good.log"; echo "metal_pins_bad: FAIL, the planned change did not run"; exit 1; }
grep -q "^metal: 3 pins moved" "$work/good.log" || { echo "metal_pins_bad: FAIL, no pin count"; exit 1; }

echo "metal_pins_bad: one more pin, the scan input of the status read data flop"
extra=$(awk '$1 ~ /pix_rdata/ { sub("/D$", "", $1); print $1 }' "$work/good/pins_moved.txt")
[ -n "$extra" ] || { echo "metal_pins_bad: FAIL, no status read data flop in the moved pins"; exit 1; }
if run bad env FIX1_EXTRA_MOVE="$extra SCD fix1_status_read_d"; then
  echo "metal_pins_bad: FAIL, the metal script accepted an extra pin move"
  exit 1
fi
grep -q "is not part of the change" "$work/bad.log" || { tail -3 "$work/bad.log"; echo "metal_pins_bad: FAIL, stopped for another reason"; exit 1; }
echo "metal_pins_bad: PASS, the extra pin move was refused"
