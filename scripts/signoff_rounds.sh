#!/usr/bin/env bash
# Sign-off of ECO rounds that are not a level's last, side by side at a pinned thread count
#
#   scripts/signoff_rounds.sh OUT_DIR LEVEL:ROUND ...
#
# Each round runs `signoff run signoff/LEVEL.toml -D round=ROUND -D variant=-ROUND` into OUT_DIR/LEVEL-ROUND, with
# its log in OUT_DIR/LEVEL-ROUND.log and its exit code and wall time in OUT_DIR/LEVEL-ROUND.status. Setup at the
# level's clock is expected to miss before a level's last round, so a round's verdict does not decide the exit code:
# scripts/judge_rounds.py does, failing on a round that is not proved equivalent or whose run did not complete.
# ROUND_JOBS runs go side by side (default 3; four sign-offs at once have run out of memory on this machine),
# each with ROUND_THREADS cores (default 5), and each is stopped after ROUND_TIMEOUT_S seconds (default 5400).
# RECORD=--record writes the rounds' figures to runs/signoff.csv; since each run rewrites that file, the runs then go
# one at a time.
set -euo pipefail
[ $# -ge 2 ] || { echo "usage: $0 OUT_DIR LEVEL:ROUND ..." >&2; exit 2; }
out_dir=$1
shift
jobs=${ROUND_JOBS:-3}
threads=${ROUND_THREADS:-5}
timeout_s=${ROUND_TIMEOUT_S:-5400}
record=${RECORD:-}
[ -z "$record" ] || jobs=1
command -v signoff >/dev/null || { echo "signoff_rounds: signoff is not on PATH" >&2; exit 1; }
mkdir -p "$out_dir"

run_round() {
    local level=${1%%:*} round=${1#*:}
    local name=$level-$round
    local start end rc
    [ -f "signoff/$level.toml" ] || { echo "signoff_rounds: no signoff/$level.toml" >&2; return 1; }
    rm -f "$out_dir/$name.status"
    start=$(date +%s)
    rc=0
    timeout "$timeout_s" signoff run "signoff/$level.toml" -D "round=$round" -D "variant=-$round" -j "$threads" \
        --out "$out_dir/$name" $record >"$out_dir/$name.log" 2>&1 || rc=$?
    end=$(date +%s)
    echo "rc=$rc seconds=$((end - start)) threads=$threads" >"$out_dir/$name.status"
    echo "signoff_rounds: $name: $(tail -n 1 "$out_dir/$name.log") (exit $rc, $((end - start)) s)"
}

pids=()
for entry in "$@"; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n || true
    done
    run_round "$entry" &
    pids+=($!)
done
status=0
for pid in "${pids[@]}"; do
    wait "$pid" || status=1
done
exit $status
