#!/usr/bin/env bash
# Proves for each SRAM wrapper that the SRAM's clock pin rises, with its
# enable high, exactly where clk would. Usage: prove_macro_gates.sh [OUT]
# SYNTHESIS is defined, which leaves out the kernel memory's own checks of
# its load protocol: they hold for legal inputs only, and the proof
# leaves every input free.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$(realpath -m "${1:-$root/build/formal}")
rm -rf "$out"
mkdir -p "$out"
for tool in sby yosys yosys-smtbmc yices-smt2 python3; do
    command -v "$tool" >/dev/null || { echo "FAIL  missing $tool"; exit 1; }
done

# prove NAME WRAPPER TOP [FAULT]: prints the verdict of one proof
prove() {
    local name=$1 wrapper=$2 top=$3 fault=${4:-}
    local dir=$out/$name
    mkdir -p "$dir"
    python3 "$root/tests/formal/gate_miter.py" "$root/rtl/$wrapper" "$dir/wrapper.sv" "$fault"
    cat > "$dir/proof.sby" <<SBY
[options]
mode prove
depth 4
multiclock on

[engines]
smtbmc yices

[script]
read_verilog -sv -formal -DSYNTHESIS ICGx4_ASAP7_75t_L.sv rdo_macro_clock_gate.sv wrapper.sv
prep -top $top

[files]
$root/tests/models/ICGx4_ASAP7_75t_L.sv
$root/rtl/rdo_macro_clock_gate.sv
$dir/wrapper.sv
SBY
    local start=$SECONDS status
    (cd "$dir" && timeout 900 sby -f proof.sby > sby.log 2>&1) || true
    status=$(sed -n 's/.*DONE (\([A-Z]*\), rc=[0-9]*).*/\1/p' "$dir/sby.log" | tail -1)
    echo "${status:-NONE} $((SECONDS - start))"
}

failed=0
# WRAPPERS
for entry in tile_ram:rdo_tile_ram.sv:rdo_tile_ram result_ram:rdo_result_ram.sv:rdo_result_ram \
             kernel_ram:rdo_kernel_ram.sv:rdo_kernel_ram; do
    IFS=: read -r name wrapper top <<< "$entry"
    read -r status seconds < <(prove "$name" "$wrapper" "$top")
    if [ "$status" = PASS ]; then
        echo "PASS  $name: proved in $seconds s"
    else
        echo "FAIL  $name: $status after $seconds s, see $out/$name/sby.log"
        failed=1
    fi
done

# FAULTS
# A read gate on the write enable, and a gate whose enable is inverted,
# must each fail.
for entry in "tile_ram_fault:rdo_tile_ram.sv:rdo_tile_ram:.enable      (rd_en)=>.enable      (wr_en)" \
             "result_ram_fault:rdo_result_ram.sv:rdo_result_ram:.enable      (en)=>.enable      (!en)" \
             "kernel_ram_fault:rdo_kernel_ram.sv:rdo_kernel_ram:.enable      (macro_en)=>.enable      (rd_en)"; do
    IFS=: read -r name wrapper top fault <<< "$entry"
    read -r status seconds < <(prove "$name" "$wrapper" "$top" "$fault")
    if [ "$status" = FAIL ]; then
        echo "PASS  $name: the faulty gate fails the proof, as it must ($seconds s)"
    else
        echo "FAIL  $name: the faulty gate gave $status after $seconds s"
        failed=1
    fi
done
exit $failed
