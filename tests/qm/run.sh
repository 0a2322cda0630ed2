#!/bin/bash
# Queue-manager lint and directed tests
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${BUILD:-build/qm}
mkdir -p "$build"
rtl="rtl/common/lnic_pkg.sv rtl/qm/lnic_secded_encode.sv rtl/qm/lnic_secded_syndrome.sv rtl/qm/lnic_secded_correct.sv"
rtl="$rtl rtl/qm/lnic_qm_arbiter.sv rtl/qm/lnic_qm.sv rtl/qm/lnic_qm_block.sv"
passed=0
failed=0

result() {
  if [ "$1" -eq 0 ]; then
    passed=$((passed + 1))
    echo "qm: $2 passed"
  else
    failed=$((failed + 1))
    echo "qm: $2 FAILED"
  fi
}

# Lint with the project's own waivers only
echo "qm: lint"
printf '`verilator_config\nlint_off -file "*/lnic_pkg.sv"\n' > "$build/lint.vlt"
verilator --lint-only -Wall -Wno-PINCONNECTEMPTY "$build/lint.vlt" $rtl --top-module lnic_qm_block \
  > "$build/lint.log" 2>&1
status=$?
grep -q "^%Warning\|^%Error" "$build/lint.log" && status=1
[ $status -eq 0 ] || cat "$build/lint.log"
result $status lint

build_tb() {
  local dir=$1
  shift
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -O2 -j 2 \
    --Mdir "$dir" --top-module tb_qm_block -o tb "$@" tests/qm/tb_qm_block.sv > "$dir.build.log" 2>&1
}

# Build the testbench once
echo "qm: building tb_qm_block"
if ! build_tb "$build/tb" $rtl; then
  tail -30 "$build/tb.build.log"
  result 1 "testbench build"
  echo "$passed passed, $failed failed"
  exit 1
fi

run() {
  local name=$1
  shift
  echo "qm: running $name"
  "$build/tb/tb" +verilator+seed+${SEED:-1} "$@" > "$build/$name.log" 2>&1
  local status=$?
  grep -v "^- " "$build/$name.log" | grep -E "FAIL|checks passed" | head -12
  grep -q "^PASS$" "$build/$name.log" || status=1
  result $status "$name"
}

tests="${TESTS:-pairs random wakeup ring_end ring_full quiesce poison single reset cold}"
for test in $tests; do
  run "$test" +test=$test
done
for file in tests/cases/qm_cex_*.txt; do
  name=$(basename "$file" .txt)
  run "$name" +test=case +case=$file
done

# Planted faults: each copy of the RTL must fail at least one of its tests
if [ "${1:-}" = mutants ]; then
  mutants=(
    "lnic_qm.sv|s2_index == history_index\[2\] \&\& history_write\[2\]|1'b0|case:qm_cex_window pairs"
    "lnic_qm.sv|assign take_previous = s4_take_previous;|assign take_previous = s4_take_previous \&\& s4_from_ram;|case:qm_cex_priority"
    "lnic_qm.sv|assign take_previous = s4_take_previous;|assign take_previous = 1'b0;|pairs"
    "lnic_qm.sv|if (!clear_active)|if (1'b1)|case:qm_cex_sweep reset"
    "lnic_qm.sv|end else if (poisoned) begin|end else if (1'b0) begin|case:qm_cex_poison_write poison"
    "lnic_qm.sv|empty: poisoned|empty: 1'b0|case:qm_cex_poison_active"
    "lnic_qm.sv|<= place.distance;|<= 4'd15;|ring_end random"
    "lnic_secded_correct.sv|syndrome == POSITION\[i\]|syndrome == POSITION[i] + 8'd1|single"
  )
  index=0
  for entry in "${mutants[@]}"; do
    IFS='|' read -r file pattern replacement benches <<< "$entry"
    index=$((index + 1))
    case " ${MUTANTS:-$index} " in *" $index "*) ;; *) continue ;; esac
    copy="$build/mutant$index"
    rm -rf "$copy" && mkdir -p "$copy"
    cp rtl/qm/*.sv "$copy/"
    sed -i "s|$pattern|$replacement|" "$copy/$file"
    if cmp -s "$copy/$file" "rtl/qm/$file"; then
      echo "qm: mutant $index ('$pattern' in $file) did not apply"
      result 1 "mutant $index"
      continue
    fi
    echo "qm: building mutant $index ('$pattern' in $file)"
    mutant_rtl="rtl/common/lnic_pkg.sv $copy/lnic_secded_encode.sv $copy/lnic_secded_syndrome.sv $copy/lnic_secded_correct.sv"
    mutant_rtl="$mutant_rtl $copy/lnic_qm_arbiter.sv $copy/lnic_qm.sv $copy/lnic_qm_block.sv"
    if ! build_tb "$copy/tb" $mutant_rtl; then
      result 1 "mutant $index build"
      continue
    fi
    caught=0
    for bench in $benches; do
      case $bench in
        case:*) arguments="+test=case +case=tests/cases/${bench#case:}.txt" ;;
        *) arguments="+test=$bench" ;;
      esac
      "$copy/tb/tb" $arguments > "$copy/$bench.log" 2>&1
      grep -q "^PASS$" "$copy/$bench.log" || caught=1
    done
    if [ $caught -eq 1 ]; then
      result 0 "mutant $index caught"
    else
      result 1 "mutant $index not caught"
    fi
  done
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
