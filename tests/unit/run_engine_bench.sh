#!/bin/bash
# Usage: tests/unit/run_engine_bench.sh [--rtl DIR] [--verilator]
set -u
cd "$(dirname "$0")/../.."
root=$PWD

rtl_dir=rtl
simulator=wrapper
while [ $# -gt 0 ]; do
    case $1 in
        --rtl)       rtl_dir=$2; shift 2 ;;
        --verilator) simulator=verilator; shift ;;
        *)           echo "unknown option $1"; exit 2 ;;
    esac
done
case $rtl_dir in
    /*) ;;
    *) rtl_dir=$root/$rtl_dir ;;
esac

top=rdo_inv_path_engine_tb
label=rtl
[ "$rtl_dir" != "$root/rtl" ] && label=dir$(echo "${rtl_dir#$root/}" | tr '/' '_')
dir=${ENGINE_BENCH_OUT:-build/engine_bench}/$label
rm -rf "$dir"
mkdir -p "$dir"

list=$dir/files.f
ls "$rtl_dir"/*.sv "$root"/models/*.sv "$root"/tests/models/*.sv > "$list"
echo "$root/tests/unit/$top.sv" >> "$list"

log=$dir/run.log
if [ $simulator = verilator ]; then
    if ! verilator --binary --timing --assert -j 3 -Wno-fatal --top-module "$top" -Mdir "$dir/obj" \
            -f "$list" > "$dir/build.log" 2>&1; then
        echo "FAIL engine: build, see $dir/build.log"
        exit 1
    fi
    timeout 600 "$dir/obj/V$top" > "$log" 2>&1
    status=$?
else
    SIM_THREADS=1 SIM_TIMEOUT=${SIM_TIMEOUT:-900} bash tools/simulate.sh "$log" "$list" "$top"
    status=$?
fi

verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
grep '^starts checked' "$log"
if [ $status -eq 0 ] && [[ $verdict == "BENCH PASS"* ]] && ! grep -q -E '%Error|^ERROR' "$log"; then
    echo "PASS engine ${verdict#BENCH PASS }"
else
    echo "FAIL engine ${verdict:-no verdict} (exit $status), see $log"
    exit 1
fi
