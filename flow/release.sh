#!/bin/bash
# Every full-size result from the committed files

set -uo pipefail
cd "$(dirname "$0")/.."

only=
if [ "${1:-}" = "--only" ]; then
  only=",${2:-},"
elif [ $# -gt 0 ]; then
  echo "usage: $0 [--only STAGE,STAGE...]"
  exit 2
fi

out=build/release
mkdir -p "$out"
summary=$out/summary.txt
records=$out/stages.tsv
: > "$records"
overall=0

# Run one stage, keep its log, time and result
stage() {
  local name=$1
  local note=$2
  shift 2
  if [ -n "$only" ] && [[ $only != *",$name,"* ]]; then
    return
  fi
  echo "release: stage $name: $*"
  local start
  start=$(date +%s)
  "$@" > "$out/$name.log" 2>&1
  local result=$?
  local seconds=$(( $(date +%s) - start ))
  local verdict=PASS
  if [ "$result" -ne 0 ]; then
    verdict=FAIL
    overall=1
    tail -5 "$out/$name.log" | sed 's/^/  /'
  fi
  printf '%s\t%s\t%s\t%s\n' "$name" "$verdict" "$seconds" "$note" >> "$records"
  echo "release: stage $name $verdict in $seconds s, log $out/$name.log"
}

# Place and route one grade on four seeds side by side, then judge them together
place_and_route() {
  local grade=$1
  local pids=()
  local seed
  for seed in $seeds; do
    bash flow/pnr.sh "$grade" "$seed" > "$out/pnr_g${grade}_s${seed}.log" 2>&1 &
    pids+=($!)
  done
  local index=0
  local passed=0
  local committed_passed=0
  for seed in $seeds; do
    if wait "${pids[$index]}"; then
      echo "grade $grade seed $seed: PASS"
      passed=$((passed + 1))
      [ "$seed" = "$committed_seed" ] && committed_passed=1
    else
      echo "grade $grade seed $seed: FAIL"
      tail -4 "$out/pnr_g${grade}_s${seed}.log" | sed 's/^/  /'
    fi
    grep -hE "^(Info: )?Max frequency|passed, .* failed" "$out/pnr_g${grade}_s${seed}.log" | sed 's/^/  /'
    index=$((index + 1))
  done
  echo "grade $grade: $passed of 4 seeds met every check"
  # The committed seed must pass, and at least one other
  [ "$committed_passed" -eq 1 ] && [ "$passed" -ge 2 ]
}

# Start from an empty build of every stage
echo "release: commit $(git rev-parse --short HEAD 2>/dev/null || echo unknown)"
if [ -z "$only" ]; then
  rm -rf build/lint build/unit build/tb build/coverage build/synth build/pack build/gate build/four_state build/pnr
  rm -f "$out"/*.log "$out"/*.bit
else
  echo "release: partial run of stages ${2//,/ }, not a release"
fi

# A release is built from a clean checkout
stage checkout "tree equal to the commit" bash -c 'git status --porcelain; test -z "$(git status --porcelain)"'

stage lint "Verilator -Wall and read_slang" bash flow/lint.sh
stage unit "every unit suite" bash tests/run_unit.sh

# Full-length runs are the cases named full_*
full_cases=$(ls tests/cases/full_*.txt 2>/dev/null | xargs -r -n1 basename | sed 's/\.txt$//' | tr '\n' ' ')
if [ -n "$full_cases" ]; then
  stage full "cases $full_cases" bash tb/run.sh $full_cases
else
  stage full "no case named full_* exists" bash -c 'echo "no case named full_* in tests/cases"; false'
fi

stage coverage "line coverage of rtl/, at least 90 %" bash flow/coverage.sh

mkdir -p build/synth
stage synth "flow/synth.sh, whole design" bash flow/synth.sh
stage pins "every port has its pin and I/O standard" python3 flow/pin_plan.py constr/lnic.lpf --netlist build/synth/lnic_top.json
stage gate "smoke case on the synthesized netlist" bash flow/gate_sim.sh
stage four_state "Icarus, no x or z after reset" bash flow/four_state.sh

# Seed 3 is the committed seed
committed_seed=3
seeds="1 2 3 4"
stage pnr_g8 "grade 8, seeds $seeds" place_and_route 8
stage pnr_g7 "grade 7, seeds $seeds" place_and_route 7

stage bitstream_g8 "ecppack, grade 8, seed $committed_seed" \
  ecppack --input "build/pnr/g8_s${committed_seed}/lnic.config" --bit "$out/lnic_g8.bit"
stage bitstream_g7 "ecppack, grade 7, seed $committed_seed" \
  ecppack --input "build/pnr/g7_s${committed_seed}/lnic.config" --bit "$out/lnic_g7.bit"

# Summary table
{
  echo "Release run of commit $(git rev-parse HEAD 2>/dev/null || echo unknown), $(date -u '+%Y-%m-%d %H:%M UTC')"
  [ -z "$only" ] || echo "Partial run of stages ${2//,/ }, not a release"
  echo
  printf '%-14s %-6s %8s  %s\n' stage result seconds content
  while IFS=$'\t' read -r name verdict seconds note; do
    printf '%-14s %-6s %8s  %s\n' "$name" "$verdict" "$seconds" "$note"
  done < "$records"
  echo
  for grade in 8 7; do
    for seed in $seeds; do
      line="grade $grade seed $seed:"
      for check in timing hold crossings; do
        report=build/pnr/g${grade}_s${seed}/$check.txt
        if [ -s "$report" ]; then
          line="$line $check $(tail -1 "$report"),"
        else
          line="$line $check no report,"
        fi
      done
      echo "${line%,}"
    done
  done
  [ -f build/coverage/summary.txt ] && echo && echo "coverage: $(grep -E '^total' build/coverage/summary.txt)"
} > "$summary"
cat "$summary"

passed=$(grep -c $'\tPASS\t' "$records")
failed=$(grep -c $'\tFAIL\t' "$records")
echo "$passed passed, $failed failed"
exit $overall
