#!/usr/bin/env bash
# Builds every level to GDS, runs the sign-off command on each and then the project's own checks.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/signoff_logs
passed=0
failed=0
failures=()
cores=${SIGNOFF_CORES:-4}

step() {
    local name=$1
    shift
    local log=build/signoff_logs/$name.log
    current=$name
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
        tail -n 8 "$log" | sed 's/^/      /'
    fi
}

# The sign-off command exits 0 on PASS, OPEN and PARTIAL; only PASS counts here.
signed_off() {
    signoff run "$@" -j "$cores" || return 1
    grep -q "^SIGNOFF PASS" "build/signoff_logs/$current.log"
}

# BUILD
step build make lane lane-views top
step supply_sources make check-bump-sources check-lane-feeds

# LANE
step signoff_rdo_lane signed_off signoff/rdo_lane.toml
step lane_ir make -j 4 lane-ir

# TOP
step signoff_rdo_cluster signed_off signoff/rdo_cluster.toml

# OWN CHECKS
lane_def=build/lane/orfs/results/asap7/rdo_lane/base/6_final.def
top_def=build/top/orfs/results/asap7/rdo_cluster/base/6_final.def
step drc_macros make check-drc-macros
step slvt_lane python3 scripts/check_slvt.py "$lane_def"
step slvt_top python3 scripts/check_slvt.py "$top_def"
step utilization_lane python3 scripts/check_utilization.py "$lane_def"
step views_lane python3 scripts/check_views.py build/lane/views/rdo_lane_slow.lib build/lane/views/rdo_lane_typical.lib build/lane/views/rdo_lane_fast.lib
step power_scripts make check-power-scripts
step reset_rtl bash scripts/reset_xsim.sh
step reset_netlists bash scripts/reset_xsim.sh --lane-netlist build/signoff/rdo_lane/layout/final.v \
    --cluster-netlist build/signoff/rdo_cluster/layout/final.v
step scan_lane bash scripts/scan_shift_sim.sh --lane-netlist build/signoff/rdo_lane/layout/final.v
step scan_top bash scripts/scan_shift_sim.sh --cluster-netlist build/signoff/rdo_cluster/layout/final.v \
    --lane-netlist build/signoff/rdo_lane/layout/final.v
step flat_timing make flat-timing
step flat_clock make flat-clock

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
