#!/usr/bin/env bash
# Mask layer comparison against a change outside the signal metal
#
# Usage: tests/layer_diff_bad.sh START.gds
set -uo pipefail
cd "$(dirname "$0")/.."

start=${1:-}
[ -s "$start" ] || { echo "layer_diff_bad: no layout $start"; exit 1; }
work=build/tests/layer_diff
rm -rf "$work"
mkdir -p "$work"

# Add one box on Activ to a copy of the layout
echo "layer_diff_bad: adding an Activ box to a copy of $start"
cat > "$work/add_box.py" <<'PYTHON'
import pya
layout = pya.Layout()
layout.read(START)
top = layout.top_cells()[0]
top.shapes(layout.layer(1, 0)).insert(pya.DBox(100.0, 100.0, 101.0, 101.0))
layout.write(OUT)
PYTHON
klayout -b -r "$work/add_box.py" -rd START="$start" -rd OUT="$work/bad.gds" > "$work/add_box.log" 2>&1 \
  || { tail -3 "$work/add_box.log"; echo "layer_diff_bad: FAIL, cannot write the faulty layout"; exit 1; }

# The comparison must fail on it
if klayout -b -r eco/fix1/layer_diff.py -rd START="$start" -rd REVISION="$work/bad.gds" -rd REPORT="$work/bad.txt" \
    > "$work/bad.log" 2>&1; then
  echo "layer_diff_bad: FAIL, an Activ change passed"
  exit 1
fi
grep -q "layers outside Metal1 to Metal5 differ: \[(1, 0)\]" "$work/bad.log" \
  || { tail -3 "$work/bad.log"; echo "layer_diff_bad: FAIL, stopped for another reason"; exit 1; }
echo "layer_diff_bad: PASS, the Activ change was found"
