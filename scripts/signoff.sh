#!/usr/bin/env bash
set -u
self=$(realpath "$0")
cd "$(dirname "$0")/.."
logs=build/signoff_logs
rm -rf "$logs"
mkdir -p "$logs"
cores=${SIGNOFF_CORES:-8}

# SIGNOFF_RECORD=1 renews runs/signoff.csv from the whole runs' figures.
record=()
[ -n "${SIGNOFF_RECORD:-}" ] && record=(--record)

# Each step appends its verdict to its stream's file, so that streams can
# run side by side and be counted at the end.
step() {
    local stream=$1 name=$2
    shift 2
    local log=$logs/$name.log
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        echo "PASS  $name ($((SECONDS - start)) s)" | tee -a "$logs/$stream.verdicts"
    else
        { echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
          tail -n 8 "$log" | sed 's/^/      /'; } | tee -a "$logs/$stream.verdicts"
        return 1
    fi
}

# The sign-off command exits 0 on PASS, OPEN and PARTIAL; only PASS counts here.
signed_off() {
    local log=$1
    shift
    signoff run "$@" "${record[@]}" -j "$cores" || return 1
    grep -q "^SIGNOFF PASS" "$log"
}

start=$SECONDS

# BUILD
# The top's synthesis does not wait for the lane.
step main build_lane_and_top_netlist make -j 2 lane-views synth-top
step main build_top make top
step main supply_sources make check-bump-sources check-lane-feeds

# LANE
# The drop at the eight placements runs beside the lane's whole run. The
# top waits for both: its levels check reads the lane's whole run, and its
# mutant proofs take about 33 GB, which the drop runs beside them can push
# past the machine's memory.
step lane_ir lane_ir make -j 4 lane-ir SIGNOFF_JOBS=2 &
lane_ir_pid=$!
step main signoff_rdo_lane signed_off "$logs/signoff_rdo_lane.log" signoff/rdo_lane.toml
wait $lane_ir_pid

# TOP
step main signoff_rdo_cluster signed_off "$logs/signoff_rdo_cluster.log" signoff/rdo_cluster.toml

# OWN CHECKS
lane_def=build/lane/orfs/results/asap7/rdo_lane/base/6_final.def
top_def=build/top/orfs/results/asap7/rdo_cluster/base/6_final.def
lane_netlist=build/signoff/rdo_lane/layout/final.v
top_netlist=build/signoff/rdo_cluster/layout/final.v
step main drc_macros make check-drc-macros
step main sram_clock_slew make sram-clock-slew
step main slvt_lane python3 scripts/check_slvt.py "$lane_def"
step main slvt_top python3 scripts/check_slvt.py "$top_def"
step main utilization_lane python3 scripts/check_utilization.py "$lane_def"
step main views_lane python3 scripts/check_views.py build/lane/views/rdo_lane_slow.lib \
    build/lane/views/rdo_lane_typical.lib build/lane/views/rdo_lane_fast.lib
step main power_scripts make check-power-scripts
step main reset_rtl bash scripts/reset_xsim.sh
step main reset_netlists bash scripts/reset_xsim.sh --lane-netlist "$lane_netlist" --cluster-netlist "$top_netlist"
step main scan_lane bash scripts/scan_shift_sim.sh --lane-netlist "$lane_netlist"
step main scan_top bash scripts/scan_shift_sim.sh --cluster-netlist "$top_netlist" --lane-netlist "$lane_netlist"
# Both timers also write their delays, and the negative arc delays of
# each are counted against the other's in func mode at both corners.
step main flat_timing env FLAT_SDF=build/checks/sdf/router make flat-timing
step main flat_timing_sta env FLAT_SDF=build/checks/sdf/sta make flat-timing-sta
step main negative_arcs bash -c 'for corner in SS FF; do python3 scripts/sdf_arcs.py build/checks/sdf/router_func_$corner.sdf \
    build/checks/sdf/sta_func_$corner.sdf --names router sta || exit 1; done'
step main flat_clock make flat-clock
step main power_breakdown make power-breakdown

# HAND-OFF
step main views make views
step main ir_reports make ir-reports

echo
cat "$logs"/*.verdicts > "$logs/verdicts"
passed=$(grep -c '^PASS' "$logs/verdicts")
failed=$(grep -c '^FAIL' "$logs/verdicts")
grep '^FAIL' "$logs/verdicts" | sed 's/^FAIL  /failed: /'
# Every step line of this script reports once; a step that reported
# nothing, or a count that differs either way, counts as failed.
expected=$(grep -c '^step ' "$self")
reported=$((passed + failed))
if [ "$reported" -ne "$expected" ]; then
    echo "$reported of $expected steps reported"
    missing=$((expected - reported))
    failed=$((failed + ${missing#-}))
fi
echo "$passed passed, $failed failed in $((SECONDS - start)) s"
[ "$failed" -eq 0 ]
