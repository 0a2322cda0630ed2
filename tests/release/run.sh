#!/bin/bash
# Self-tests of the release checks: run.sh [--quick] [--rtl FILE.f]

set -uo pipefail
cd "$(dirname "$0")/../.."

quick=0
file_list=flow/rtl.f
while [ $# -gt 0 ]; do
  case $1 in
    --quick) quick=1; shift ;;
    --rtl) file_list=$2; shift 2 ;;
    *) echo "usage: $0 [--quick] [--rtl FILE.f]"; exit 2 ;;
  esac
done

out=build/release/selftest
mkdir -p "$out"
passed=0
failed=0

# Run a check and compare its exit status and output with what is expected
expect() {
  local want=$1
  local pattern=$2
  local name=$3
  shift 3
  echo "release test: $name"
  local start
  start=$(date +%s)
  "$@" > "$out/$name.log" 2>&1
  local result=$?
  local got=pass
  [ "$result" -eq 0 ] || got=fail
  if [ "$got" = "$want" ] && grep -qE "$pattern" "$out/$name.log"; then
    echo "PASS $name: $got as expected ($(( $(date +%s) - start )) s)"
    passed=$((passed + 1))
  else
    echo "FAIL $name: wanted $want with /$pattern/, got $got (status $result), see $out/$name.log"
    tail -5 "$out/$name.log" | sed 's/^/  /'
    failed=$((failed + 1))
  fi
}

# gate-level flow
expect fail "netlist .* is missing" gate_missing_netlist \
  bash flow/gate_sim.sh --netlist "$out/no_such_netlist.json"
expect fail "no simulation model for MULT18X18D" gate_unmodelled_cell \
  bash flow/gate_sim.sh --netlist tests/cases/gate_unmodelled.json
expect fail "no case file" gate_missing_case \
  bash flow/gate_sim.sh --netlist tests/cases/gate_unmodelled.json no_such_case
expect fail "no simulation model for DP16KD" gate_blackbox_is_no_model \
  python3 flow/gate_cells.py tests/cases/gate_blackbox.json --models "$(yosys-config --datdir)/ecp5/cells_sim.v" --table "$out/blackbox_cells.txt"
expect pass "every type has a model" gate_blackbox_replaced \
  python3 flow/gate_cells.py tests/cases/gate_blackbox.json --models sim/ecp5/DP16KD.v --table "$out/blackbox_cells.txt"

# a missing tool stops each check before it touches its build folder
# The bare PATH holds only the commands the scripts need before their tool check, because
# /usr/bin can hold an older Verilator.
bare_path=$out/bare_bin
rm -rf "$bare_path"
mkdir -p "$bare_path"
for command in bash dirname python3 make env; do
  ln -s "$(command -v "$command")" "$bare_path/$command"
done
expect fail "yosys is not on PATH" gate_missing_tool \
  env PATH="$bare_path" bash flow/gate_sim.sh
expect fail "verilator is not on PATH" coverage_missing_tool \
  env PATH="$bare_path" bash flow/coverage.sh smoke
expect fail "yosys is not on PATH" four_state_missing_tool \
  env PATH="$bare_path" bash flow/four_state.sh

# coverage summary
expect fail "80.0% of RTL lines is below 90.0%" coverage_below_threshold \
  python3 flow/coverage_report.py tests/cases/coverage_sample.info --threshold 90
expect pass "80.0% of RTL lines, at or above 80.0%" coverage_at_threshold \
  python3 flow/coverage_report.py tests/cases/coverage_sample.info --threshold 80
expect fail "bad line record" coverage_garbled \
  python3 flow/coverage_report.py tests/cases/coverage_garbled.info
expect fail "no case file" coverage_missing_case \
  bash flow/coverage.sh no_such_case

# four-state flow
expect fail "file list .* is missing" four_state_missing_list \
  bash flow/four_state.sh --rtl "$out/no_such_list.f"

if [ "$quick" -eq 0 ]; then
  expect pass "PASS, no unknown" four_state_clean \
    bash flow/four_state.sh --rtl "$file_list"
  expect fail "unknown on phy_reset_n" four_state_forced_unknown \
    bash flow/four_state.sh --rtl "$file_list" --define FORCE_UNKNOWN_OUTPUT
  expect fail "is below 101.0%" coverage_threshold_unreachable \
    bash flow/coverage.sh --rtl "$file_list" --threshold 101 smoke
else
  echo "release test: --quick, the four-state runs and the coverage build are not run"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
