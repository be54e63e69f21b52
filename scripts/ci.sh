#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
out=${BUILD:-build}/ci
rm -rf "$out"
mkdir -p "$out"

# Each step appends its verdict to its stream's file, so that the two
# streams can run at once and be counted at the end.
step() {
    local stream=$1 name=$2
    shift 2
    local log=$out/$name.log
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        echo "PASS  $name ($((SECONDS - start)) s)" | tee -a "$out/$stream.verdicts"
    else
        { echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
          tail -n 15 "$log" | sed 's/^/      /'; } | tee -a "$out/$stream.verdicts"
    fi
}

# Sign-off checks run in CI, coverage among them since the RTL freeze.
checks=lock,design,bench,coverage,mutants

# CLUSTER STREAM
# The cluster's mutation check is the longest step (about 20 minutes at
# four threads), so it runs alone on eight threads while the rest follows.
cluster_stream() {
    step cluster signoff_rdo_cluster signoff run signoff/rdo_cluster.toml --only "$checks" \
        --out "$out/signoff_rdo_cluster" -j 8
}

# LANE STREAM
lane_stream() {
    step lane model python3 model/test_model.py
    step lane signoff_rdo_lane signoff run signoff/rdo_lane.toml --only "$checks" \
        --out "$out/signoff_rdo_lane" -j 4
    step lane lane_place make place-lane
    step lane lane_floorplan_check make check-floorplan-lane
    step lane lane_equivalence make equivalence-lane
    step lane lane_slvt python3 scripts/check_slvt.py "${BUILD:-build}/lane/orfs/results/asap7/rdo_lane/base/3_3_place_gp.def"
    step lane reset_rtl bash scripts/reset_xsim.sh
    step lane macro_gates make prove-macro-gates
    step lane stream_bench env BENCH_JOBS=4 bash tests/run_bench.sh stream
    step lane fold_benches bash tests/unit/run_fold_benches.sh precompute cost
    step lane fold_bench_faults bash -c '! bash tests/unit/run_fold_benches.sh --fault precompute cost'
    step lane early_rdo_lane make early-lane
    step lane early_rdo_cluster make early-cluster

}

start=$SECONDS
cluster_stream &
cluster_pid=$!
lane_stream
wait $cluster_pid

echo
cat "$out"/*.verdicts > "$out/verdicts"
passed=$(grep -c '^PASS' "$out/verdicts")
failed=$(grep -c '^FAIL' "$out/verdicts")
grep '^FAIL' "$out/verdicts" | sed 's/^FAIL  /failed: /'
expected=14
if [ $((passed + failed)) -ne $expected ]; then
    echo "$((passed + failed)) of $expected steps reported"
    failed=$((failed + expected - passed - failed))
fi
echo "$passed passed, $failed failed in $((SECONDS - start)) s"
[ "$failed" -eq 0 ]
