#!/usr/bin/env bash
# Cell count for each setting of N_DIR
set -euo pipefail
cd "$(dirname "$0")/.."
threads=${THREADS:-4}

for n in 2 3 4 5 6; do
  work=build/ndir/$n
  mkdir -p "$work"
  echo "synthesizing N_DIR=$n in $work"
  ( make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$PWD/flow/synth/config.mk" \
      WORK_HOME="$PWD/$work" NUM_CORES="$threads" VERILOG_TOP_PARAMS="N_DIR $n" ALR_RTL="$(ls $PWD/rtl/*.sv | sort | tr '\n' ' ')" \
      synth > "$work/synth.log" 2>&1
    tclsh scripts/count_cells.tcl "$work/reports/ihp-sg13g2/alrescha/base/synth_stat.txt" "$work/cell_count.txt" > /dev/null ) &
done
wait

echo "N_DIR  cells  distance_from_30000"
for n in 2 3 4 5 6; do
  file=build/ndir/$n/cell_count.txt
  [ -s "$file" ] || { echo "no count for N_DIR=$n"; exit 1; }
  cells=$(grep -Eo '[0-9]+' "$file" | head -1)
  echo "$n      $cells  $(( cells > 30000 ? cells - 30000 : 30000 - cells ))"
done
