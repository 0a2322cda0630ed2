#!/bin/bash
# Line coverage of the RTL by the top-level testbench: coverage.sh [--threshold PCT] [--rtl FILE.f] [CASE...]

set -uo pipefail
cd "$(dirname "$0")/.."
root=$(pwd)

fail() {
  echo "coverage: FAIL: $*"
  exit 1
}

threshold=90
file_list=flow/rtl.f
cases=()
while [ $# -gt 0 ]; do
  case $1 in
    --threshold) threshold=$2; shift 2 ;;
    --rtl) file_list=$2; shift 2 ;;
    -*) fail "unknown option $1" ;;
    *) cases+=("$1"); shift ;;
  esac
done

# check tools
for tool in verilator verilator_coverage python3 make; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
[ -f "$file_list" ] || fail "file list $file_list is missing"

# pick the cases
# Full-length runs are long and mostly repeat the paths of the short cases, so they are
# left out unless named.
if [ ${#cases[@]} -eq 0 ]; then
  for file in tests/cases/*.txt; do
    name=$(basename "$file" .txt)
    if ! grep -qE '^name\s' "$file"; then
      echo "coverage: skipping $file, not a testbench case"
      continue
    fi
    case $name in full_*) echo "coverage: skipping full-length case $name"; continue ;; esac
    cases+=("$name")
  done
fi
[ ${#cases[@]} -gt 0 ] || fail "no cases to run"
for name in "${cases[@]}"; do
  [ -f "tests/cases/$name.txt" ] || fail "no case file tests/cases/$name.txt"
done
echo "coverage: ${#cases[@]} cases: ${cases[*]}"

out=build/coverage
mkdir -p "$out/runs"
rm -f "$out"/runs/* "$out/merged.dat" "$out/merged.info" "$out/summary.txt"

# build the testbench with line coverage
harness=$(make -s -f tb/Makefile --eval 'coverage_harness: ; @echo $(HARNESS_SOURCES)' coverage_harness) || fail "cannot read the harness list from tb/Makefile"
cxxflags=$(make -s -f tb/Makefile --eval 'coverage_flags: ; @echo $(CXXFLAGS_TB)' coverage_flags) || fail "cannot read the C++ flags from tb/Makefile"
rtl=$(grep -vE '^\s*(//|$)' "$file_list" | tr '\n' ' ')
jobs=${JOBS:-2}
echo "coverage: building the testbench with --coverage-line, $jobs jobs"
start=$(date +%s)
verilator --cc --exe --build --timing --coverage-line -j "$jobs" --top-module tb_top --timescale 1ps/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Irtl/common -O2 -CFLAGS "$cxxflags" -Mdir "$out/sim" -o Vtb_top \
  $rtl sim/ecp5/*.v tb/tb_top.sv flow/coverage_save.sv $harness "$root/flow/coverage_save.cpp" \
  > "$out/build.log" 2>&1 || {
  grep "%Error" "$out/build.log" | head -20; fail "coverage build failed, see $out/build.log"; }
echo "coverage: build took $(( $(date +%s) - start )) s"

# run the cases, SIMS at a time
sims=${SIMS:-$jobs}
run_case() {
  local name=$1
  "$out/sim/Vtb_top" "$root/tests/cases/$name.txt" "+coverage_file=$out/runs/$name.dat" > "$out/runs/$name.log" 2>&1
  local result=$?
  if [ "$result" -eq 0 ] && grep -qE '^[0-9]+ passed, 0 failed$' "$out/runs/$name.log" && [ -s "$out/runs/$name.dat" ]; then
    echo "coverage: PASS $name ($(grep -E '^[0-9]+ passed' "$out/runs/$name.log" | tail -1))"
  else
    echo "coverage: FAIL $name, exit status $result, see $out/runs/$name.log"
    touch "$out/runs/$name.failed"
  fi
}
start=$(date +%s)
for name in "${cases[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$sims" ]; do
    wait -n
  done
  echo "coverage: running $name"
  run_case "$name" &
done
wait
echo "coverage: runs took $(( $(date +%s) - start )) s"

# merge, annotate and summarize
data=("$out"/runs/*.dat)
[ -e "${data[0]}" ] || fail "no run wrote coverage data"
echo "coverage: merging ${#data[@]} data files"
verilator_coverage --write "$out/merged.dat" "${data[@]}" > "$out/merge.log" 2>&1 || fail "merge failed, see $out/merge.log"
verilator_coverage --write-info "$out/merged.info" "$out/merged.dat" >> "$out/merge.log" 2>&1 || fail "lcov export failed, see $out/merge.log"
rm -rf "$out/annotated"
verilator_coverage --annotate "$out/annotated" --annotate-min 1 "$out/merged.dat" >> "$out/merge.log" 2>&1 || fail "annotation failed, see $out/merge.log"
status=0
python3 flow/coverage_report.py "$out/merged.info" --root "$root" --prefix rtl/ --file-list "$file_list" \
  --threshold "$threshold" --summary "$out/summary.txt" || status=1

# a failed case makes its coverage worthless as evidence
failed=$(ls "$out"/runs/*.failed 2>/dev/null | wc -l)
if [ "$failed" -gt 0 ]; then
  echo "coverage: FAIL: $failed of ${#cases[@]} cases failed"
  echo "$failed of ${#cases[@]} cases failed" >> "$out/summary.txt"
  status=1
fi
echo "coverage: table in $out/summary.txt, annotated sources in $out/annotated"
exit $status
