#!/usr/bin/env bash
# Runs the CI steps in order and closes with a count of passed and failed steps.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
        tail -n 15 "$log" | sed 's/^/      /'
    fi
}

# Sign-off checks run in CI, coverage among them since the RTL freeze.
checks=lock,design,bench,coverage,mutants

# MODEL
step model python3 model/test_model.py

# LOCK, DESIGN AND BENCHES
for level in rdo_lane rdo_cluster; do
    step "signoff_$level" signoff run "signoff/$level.toml" --only "$checks" --out "build/ci/signoff_$level" -j 4
done

# LANE FLOW TO GLOBAL PLACEMENT
step lane_place make place-lane
step lane_floorplan_check make check-floorplan-lane
step lane_equivalence make equivalence-lane

step lane_slvt python3 scripts/check_slvt.py "${BUILD:-build}/lane/orfs/results/asap7/rdo_lane/base/3_3_place_gp.def"

# RESET IN FOUR STATES
step reset_rtl bash scripts/reset_xsim.sh

# EARLY SIGN-OFF OF EACH LEVEL
step early_rdo_lane make early-lane
step early_rdo_cluster make early-cluster

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
