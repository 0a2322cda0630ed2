#!/bin/bash
# Self-tests of the project's own checks

set -uo pipefail
cd "$(dirname "$0")/../.."
passed=0
failed=0

expect() {
  local want=$1 name=$2
  shift 2
  "$@" > build/checks/$name.log 2>&1
  local code=$?
  if { [ "$want" = pass ] && [ $code -eq 0 ]; } || { [ "$want" = fail ] && [ $code -ne 0 ]; }; then
    echo "checks: $name: expected $want, got exit $code: ok"
    passed=$((passed + 1))
  else
    echo "checks: $name: expected $want, got exit $code: WRONG"
    tail -5 build/checks/$name.log
    failed=$((failed + 1))
  fi
}

mkdir -p build/checks
echo "checks: timing report checker"
expect pass timing_met python3 flow/check_timing.py tests/cases/timing_met
expect fail timing_missed python3 flow/check_timing.py tests/cases/timing_missed
expect fail timing_absent python3 flow/check_timing.py tests/cases/no_such_run
expect fail timing_global_missing python3 flow/check_timing.py tests/cases/timing_global_missing

echo "checks: planted-fault runner"
expect fail faults_uncaught env LNIC_FAULT_TABLE=tests/cases/faults_uncaught.tsv python3 flow/faults.py run

echo "checks: flow settings and clock constraints"
expect pass flow_settings python3 flow/check_flow.py constr/lnic.lpf
expect fail flow_bad_frequency python3 flow/check_flow.py tests/cases/bad_frequency.lpf

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
