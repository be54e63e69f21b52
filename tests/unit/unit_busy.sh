#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

OUT=${UNIT_BUSY_OUT:-build/unit_busy}
THREADS=${UNIT_BUSY_THREADS:-4}
runs=("$@")
[ ${#runs[@]} -eq 0 ] && runs=(workload mixed)
mkdir -p "$OUT"

status=0
for run in "${runs[@]}"; do
    log="$OUT/$run.log"
    ls rtl/*.sv models/*.sv tests/models/*.sv tb/rdo_lane_tb.sv tests/unit/unit_busy_monitor.sv > "$OUT/files.f"
    SIM_THREADS=$THREADS bash tools/simulate.sh "$log" "$OUT/files.f" rdo_lane_tb "+test=$run" +period_ns=1.25
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
    if [ "$verdict" != "BENCH PASS" ] || ! grep -q '^UNIT_BUSY' "$log"; then
        echo "FAIL $run: ${verdict:-no verdict}, see $log"
        status=1
        continue
    fi
    echo "== $run: $verdict $(grep '^FIGURE cycles' "$log")"
    grep '^UNIT_BUSY' "$log" | sed "s/^UNIT_BUSY /$run /"
done
exit $status
