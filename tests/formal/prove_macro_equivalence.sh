#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
out=$(realpath -m "${1:-$root/build/formal_equivalence}")
rm -rf "$out/references" "$out/faults"
mkdir -p "$out/references" "$out/faults"

for tool in sby yosys yosys-smtbmc yices-smt2 perl; do
  if ! command -v "$tool" > /dev/null; then
    echo "error: $tool not found" >&2
    exit 1
  fi
done

# Replace the one match of a Perl pattern in a file, or stop the script.
substitute() {
  local file=$1 pattern=$2 replacement=$3
  if ! PATTERN=$pattern REPLACEMENT=$replacement perl -0777 -i -pe \
      '$count = s/$ENV{PATTERN}/$ENV{REPLACEMENT}/g; END { exit($count == 1 ? 0 : 1) }' "$file"; then
    echo "error: /$pattern/ does not match exactly once in $file" >&2
    exit 1
  fi
}

# UNGATED REFERENCES
# Each macro clock pin goes back to clk and its gate output is left open.
# Arguments after the module are PIN:NET pairs of the macro instance.
derive_reference() {
  local module=$1
  shift
  local source=$root/rtl/$module.sv
  local reference=$out/references/${module}_ungated.sv
  cp "$source" "$reference"

  substitute "$reference" "\\bmodule\\s+$module\\s*\\(" "module ${module}_ungated ("

  local pair pin net
  for pair in "$@"; do
    pin=${pair%%:*}
    net=${pair#*:}
    substitute "$reference" "\\.$pin\\s*\\(\\s*$net\\s*\\)" ".$pin (clk)"
    substitute "$reference" "\\.gated_clk\\s*\\(\\s*$net\\s*\\)" ".gated_clk ()"
    if [ "$(grep -cw -- "$net" "$reference")" -ne 1 ]; then
      echo "error: $net is still used in $reference beyond its declaration" >&2
      exit 1
    fi
  done

  if grep -Eq '\.gated_clk\s*\(\s*\w' "$reference"; then
    echo "error: $reference keeps a gate output that is not a macro clock" >&2
    exit 1
  fi

  local changed
  changed=$(diff "$source" "$reference" | grep -c '^>' || true)
  if [ "$changed" -ne $((1 + 2 * $#)) ]; then
    echo "error: $reference differs from $source in $changed lines, expected $((1 + 2 * $#))" >&2
    exit 1
  fi
}

derive_reference rdo_tile_ram rclk:rd_clk wclk:wr_clk
derive_reference rdo_result_ram clk:macro_clk
derive_reference rdo_kernel_ram clk:macro_clk

# BROKEN GATES
# Copy of a gated wrapper with one connection changed.
break_gate() {
  local module=$1 pattern=$2 replacement=$3
  cp "$root/rtl/$module.sv" "$out/faults/$module.sv"
  substitute "$out/faults/$module.sv" "$pattern" "$replacement"
}

break_gate rdo_tile_ram '\.enable\s*\(\s*rd_en\s*\)' '.enable (wr_en)'
break_gate rdo_result_ram '\.enable\s*\(\s*en\s*\)' '.enable (!en)'
break_gate rdo_kernel_ram '\.enable\s*\(\s*macro_en\s*\)' '.enable (rd_en)'

# PROOFS
# Anything but the expected status counts as a failure, an undecided proof
# or a timeout included.
failures=0

prove() {
  local name=$1 module=$2 macro=$3 gated=$4 expected=$5
  local dir=$out/$name
  local miter=${module#rdo_}_miter
  rm -rf "$dir"
  mkdir -p "$dir"

  cat > "$dir/$name.sby" <<EOF
[options]
mode prove
depth 4
multiclock on
timeout 600

[engines]
smtbmc yices

[script]
read_slang rdo_macro_clock_gate.sv ICGx4_ASAP7_75t_L.sv $macro.sv $module.sv ${module}_ungated.sv $miter.sv --top $miter
prep -top $miter

[files]
$root/rtl/rdo_macro_clock_gate.sv
$root/tests/models/ICGx4_ASAP7_75t_L.sv
$root/models/$macro.sv
$gated
$out/references/${module}_ungated.sv
$root/tests/formal/$miter.sv
EOF

  local start=$SECONDS status code=0
  sby -d "$dir/run" "$dir/$name.sby" > "$dir/sby.log" 2>&1 || code=$?
  status=$(awk 'NR == 1 { print $1 }' "$dir/run/status" 2> /dev/null || true)
  status=${status:-ERROR}

  # sby exits with 0 on PASS and 2 on FAIL
  local expected_code=0
  [ "$expected" = PASS ] || expected_code=2

  local verdict=ok
  if [ "$status" != "$expected" ] || [ "$code" -ne "$expected_code" ]; then
    verdict="expected $expected, see $dir/sby.log"
    failures=$((failures + 1))
  fi
  printf '%-20s %-8s %4d s  %s\n' "$name" "$status" $((SECONDS - start)) "$verdict"
}

prove tile_ram rdo_tile_ram fakeregfile_64x64 "$root/rtl/rdo_tile_ram.sv" PASS
prove result_ram rdo_result_ram fakeram_256x64 "$root/rtl/rdo_result_ram.sv" PASS
prove kernel_ram rdo_kernel_ram fakeram_256x128 "$root/rtl/rdo_kernel_ram.sv" PASS

prove tile_ram_fault rdo_tile_ram fakeregfile_64x64 "$out/faults/rdo_tile_ram.sv" FAIL
prove result_ram_fault rdo_result_ram fakeram_256x64 "$out/faults/rdo_result_ram.sv" FAIL
prove kernel_ram_fault rdo_kernel_ram fakeram_256x128 "$out/faults/rdo_kernel_ram.sv" FAIL

if [ "$failures" -ne 0 ]; then
  echo "error: $failures of 6 proofs did not give their expected result" >&2
  exit 1
fi
