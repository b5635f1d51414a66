#!/usr/bin/env bash
# Metal script on a revision whose spares are partly used
#
# Usage: tests/metal_spares_taken.sh REVISION_DIR
set -uo pipefail
cd "$(dirname "$0")/.."

revision=${1:-}
[ -s "$revision/6_final.odb" ] && [ -s "$revision/spares_used.csv" ] || { echo "metal_spares_taken: no revision in $revision"; exit 1; }
work=build/tests/metal_spares/$(basename "$revision")
rm -rf "$work"
mkdir -p "$work"

# Count the spares that the metal script takes as free on the changed revision
echo "metal_spares_taken: reading the spares of $revision/6_final.odb"
IN_DB=$revision/6_final.odb OUT_DIR=$work/out FIX1_STOP=netlist \
  openroad -no_init -no_splash -threads 4 -exit eco/fix1/metal.tcl > "$work/metal.log" 2>&1
used=$(($(wc -l < "$revision/spares_used.csv") - 1))
line=$(grep -E "^metal: [0-9]+ free spares, [0-9]+ in use already" "$work/metal.log")
[ -n "$line" ] || { tail -3 "$work/metal.log"; echo "metal_spares_taken: FAIL, no count of free spares"; exit 1; }
taken=$(echo "$line" | awk '{print $5}')
[ "$taken" -eq "$used" ] || { echo "metal_spares_taken: FAIL, $line, but $used spares are used"; exit 1; }
echo "metal_spares_taken: PASS, $line"
