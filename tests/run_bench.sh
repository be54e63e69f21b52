#!/bin/bash
# Builds the testbenches with Verilator and runs each of their runs.
# Usage: tests/run_bench.sh [lane] [cluster] [stream]
# RTL_DIR takes the RTL from another folder and BENCH_OUT builds elsewhere.
set -u
cd "$(dirname "$0")/.."

OUT=${BENCH_OUT:-build/bench}
RTL_DIR=${RTL_DIR:-rtl}
JOBS=${BENCH_JOBS:-4}
PERIOD_NS=1.25
LANE_RUNS=(workload mixed stalls reset edge tables)
CLUSTER_RUNS=(workload stall_lvl stall_rec stall_cost mixed config reload reset_clk reset_cfg directed lanes)
STREAM_RUNS=(stream4x4)

benches=("$@")
[ ${#benches[@]} -eq 0 ] && benches=(lane cluster stream)
passed=0
failed=0

for bench in "${benches[@]}"; do
    case $bench in
        lane)    top=rdo_lane_tb;           source=tb;    runs=("${LANE_RUNS[@]}") ;;
        cluster) top=rdo_cluster_tb;        source=tb;    runs=("${CLUSTER_RUNS[@]}") ;;
        stream)  top=rdo_cluster_stream_tb; source=tests; runs=("${STREAM_RUNS[@]}") ;;
        *) echo "unknown bench $bench"; exit 2 ;;
    esac

    # BUILD
    mkdir -p "$OUT/$bench"
    if ! verilator --binary --timing -Wno-fatal -j "$JOBS" --top-module "$top" -Mdir "$OUT/$bench/obj" \
            "$RTL_DIR"/*.sv models/*.sv tests/models/*.sv "$source/$top.sv" > "$OUT/$bench/build.log" 2>&1; then
        echo "FAIL $bench: build, see $OUT/$bench/build.log"
        failed=$((failed + ${#runs[@]}))
        continue
    fi

    # RUNS
    total=0
    for run in "${runs[@]}"; do
        log="$OUT/$bench/$run.log"
        start=$(date +%s.%N)
        timeout 600 "$OUT/$bench/obj/V$top" "+test=$run" "+period_ns=$PERIOD_NS" > "$log" 2>&1
        status=$?
        seconds=$(echo "$(date +%s.%N) - $start" | bc)
        total=$(echo "$total + $seconds" | bc)
        verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
        if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q '%Error' "$log"; then
            passed=$((passed + 1))
            printf 'PASS %-8s %-11s %6.1f s %s\n' "$bench" "$run" "$seconds" "$(grep '^FIGURE cycles' "$log")"
        else
            failed=$((failed + 1))
            printf 'FAIL %-8s %-11s %6.1f s %s\n' "$bench" "$run" "$seconds" "$log"
        fi
    done
    printf '%s: %.1f s of runs\n' "$bench" "$total"
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
