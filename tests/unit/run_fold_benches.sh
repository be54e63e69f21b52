#!/bin/bash
# Usage: tests/unit/run_fold_benches.sh [--rtl DIR | --rev REV] [--fault] [--verilator] [--seed N] [BENCH ...]
# BENCH is precompute, cost, secondary or inverse; all four when none is given.
set -u
cd "$(dirname "$0")/../.."
root=$PWD

REFERENCE=db1b12f
rtl_dir=rtl
rev=""
fault=0
simulator=wrapper
seed=1
benches=()

while [ $# -gt 0 ]; do
    case $1 in
        --rtl)       rtl_dir=$2; shift 2 ;;
        --rev)       rev=$2; shift 2 ;;
        --fault)     fault=1; shift ;;
        --verilator) simulator=verilator; shift ;;
        --seed)      seed=$2; shift 2 ;;
        -h|--help)   sed -n 2,3p "$0"; exit 0 ;;
        -*)          echo "unknown option $1"; exit 2 ;;
        *)           benches+=("$1"); shift ;;
    esac
done
[ ${#benches[@]} -eq 0 ] && benches=(precompute cost secondary inverse)

OUT=${FOLD_BENCH_OUT:-build/fold_benches}
label=rtl
[ "$rtl_dir" != rtl ] && label=dir$(echo "$rtl_dir" | tr '/' '_')
[ -n "$rev" ] && label=$(echo "$rev" | tr '/' '_')
[ $fault -eq 1 ] && label=fault
OUT=$OUT/$label
mkdir -p "$OUT"

# UNIT UNDER TEST SOURCES
# A revision is taken from git into the build folder, so no other checkout
# is read or changed.
if [ -n "$rev" ]; then
    rm -rf "$OUT/rtl"
    mkdir -p "$OUT/rtl"
    if ! git archive "$rev" rtl | tar -x -C "$OUT"; then
        echo "FAIL all: cannot take rtl/ from $rev"
        exit 1
    fi
    rtl_dir=$OUT/rtl
fi
case $rtl_dir in
    /*) ;;
    *) rtl_dir=$root/$rtl_dir ;;
esac
if ! ls "$rtl_dir"/*.sv > /dev/null 2>&1; then
    echo "FAIL all: no RTL in $rtl_dir"
    exit 1
fi

passed=0
failed=0

for bench in "${benches[@]}"; do
    # Each unit, the modules of release 1.0 that its reference copy renames,
    # and the fault that --fault puts into a copy of the 1.0 unit.
    case $bench in
        precompute)
            unit=rdo_quant_precompute
            renamed=(rdo_quant_precompute)
            fault_edit='s/sum = 11.(greater1_6\[tc\]\[above1\]) + 11.d16;/sum = 11'"'"'(greater1_6[tc][above1]) + 11'"'"'d17;/' ;;
        cost)
            unit=rdo_cost
            renamed=(rdo_cost)
            fault_edit='s/multiply_busy <= multiply_bit != 4.d15;/multiply_busy <= multiply_bit != 4'"'"'d14;/' ;;
        secondary)
            unit=rdo_fwd_secondary
            renamed=(rdo_fwd_secondary)
            fault_edit='s/(p4_first ? ACC_WIDTH.(64)/(p4_first ? ACC_WIDTH'"'"'(0)/' ;;
        inverse)
            unit=rdo_inv_path
            renamed=(rdo_inv_path rdo_mac_engine rdo_transform_rom)
            fault_edit='s/(sum\[output_lane\] + 27.sd64) >>> 7/(sum[output_lane] + 27'"'"'sd0) >>> 7/' ;;
        *)
            echo "FAIL $bench: unknown bench"
            failed=$((failed + 1))
            continue ;;
    esac
    top=${unit}_fold_tb
    dir=$OUT/$bench
    rm -rf "$dir"
    mkdir -p "$dir/reference"

    # REFERENCE COPY
    status=0
    for module in "${renamed[@]}"; do
        words=()
        for other in "${renamed[@]}"; do
            words+=(-e "s/\\b$other\\b/${other}_ref/g")
        done
        if ! git show "$REFERENCE:rtl/$module.sv" > "$dir/reference/$module.orig.sv" 2> "$dir/reference.log"; then
            status=1
            break
        fi
        sed "${words[@]}" "$dir/reference/$module.orig.sv" > "$dir/reference/${module}_ref.sv"
        grep -q "^module ${module}_ref" "$dir/reference/${module}_ref.sv" || status=1
    done
    if [ $status -ne 0 ]; then
        echo "FAIL $bench: no reference copy of $unit from $REFERENCE, see $dir/reference.log"
        failed=$((failed + 1))
        continue
    fi

    # FILE LIST
    list=$dir/files.f
    : > "$list"
    if [ $fault -eq 1 ]; then
        # The 1.0 unit with one constant changed stands in for the unit.
        mkdir -p "$dir/fault"
        sed "$fault_edit" "$dir/reference/$unit.orig.sv" > "$dir/fault/$unit.sv"
        if cmp -s "$dir/reference/$unit.orig.sv" "$dir/fault/$unit.sv"; then
            echo "FAIL $bench: the fault edit changed nothing"
            failed=$((failed + 1))
            continue
        fi
        diff "$dir/reference/$unit.orig.sv" "$dir/fault/$unit.sv" > "$dir/fault/change.diff"
        for file in "$rtl_dir"/*.sv; do
            [ "$(basename "$file")" = "$unit.sv" ] || echo "$file" >> "$list"
        done
        echo "$root/$dir/fault/$unit.sv" >> "$list"
    else
        if [ ! -f "$rtl_dir/$unit.sv" ]; then
            echo "FAIL $bench: $rtl_dir/$unit.sv is missing"
            failed=$((failed + 1))
            continue
        fi
        ls "$rtl_dir"/*.sv >> "$list"
    fi
    ls "$root"/models/*.sv "$root"/tests/models/*.sv >> "$list"
    for module in "${renamed[@]}"; do
        echo "$root/$dir/reference/${module}_ref.sv" >> "$list"
    done
    if [ ! -f "tests/unit/$top.sv" ]; then
        echo "FAIL $bench: tests/unit/$top.sv is missing"
        failed=$((failed + 1))
        continue
    fi
    echo "$root/tests/unit/$top.sv" >> "$list"

    # BUILD AND RUN
    log=$dir/run.log
    start=$(date +%s)
    if [ $simulator = verilator ]; then
        if ! verilator --binary --timing --assert -j 3 -Wno-fatal --top-module "$top" -Mdir "$dir/obj" \
                -f "$list" > "$dir/build.log" 2>&1; then
            echo "FAIL $bench: build, see $dir/build.log"
            failed=$((failed + 1))
            continue
        fi
        timeout 600 "$dir/obj/V$top" "+seed=$seed" > "$log" 2>&1
        status=$?
    else
        SIM_THREADS=${SIM_THREADS:-1} SIM_TIMEOUT=${SIM_TIMEOUT:-900} \
            bash tools/simulate.sh "$log" "$list" "$top" "+seed=$seed"
        status=$?
    fi
    seconds=$(( $(date +%s) - start ))

    # VERDICT
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
    if [ $status -eq 0 ] && [[ $verdict == "BENCH PASS"* ]] && ! grep -q -E '%Error|^ERROR' "$log"; then
        passed=$((passed + 1))
        printf 'PASS %-10s %4d s  %s\n' "$bench" "$seconds" "${verdict#BENCH PASS }"
    else
        failed=$((failed + 1))
        printf 'FAIL %-10s %4d s  %s (exit %d), see %s\n' "$bench" "$seconds" "${verdict:-no verdict}" \
            "$status" "$log"
    fi
    grep '^RATE' "$log" | sed "s/^/     $bench: /"
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
