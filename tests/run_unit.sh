#!/bin/bash
# Unit test suites, run side by side

set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/unit

suites=(
  "checks:bash tests/checks/run.sh"
  "models:bash tb/run.sh unit"
  "phy:sh tests/phy/run.sh"
  "mac:bash tests/mac/run.sh"
  "dma:bash tests/dma/run.sh"
  "qm:bash tests/qm/run.sh"
  "link:bash tests/link/run.sh"
  "tx:bash tests/tx/run.sh"
  "rx:bash tests/rx/run.sh"
  "flow:bash tests/flow/run.sh"
  "ebr:bash tests/ebr/run.sh"
  "carry:bash tests/carry/run.sh"
)

# start every suite
declare -A pids
for entry in "${suites[@]}"; do
  name=${entry%%:*}
  command=${entry#*:}
  script=$(echo "$command" | awk '{print $2}')
  if [ ! -f "$script" ]; then
    echo "unit: $name: $script is missing" > "build/unit/$name.log"
    pids[$name]=missing
    continue
  fi
  echo "unit: starting $name"
  bash -c "$command" > "build/unit/$name.log" 2>&1 &
  pids[$name]=$!
done

# collect results
passed=0
failed=0
for entry in "${suites[@]}"; do
  name=${entry%%:*}
  if [ "${pids[$name]}" = missing ]; then
    echo "unit: $name FAILED: suite missing"
    failed=$((failed + 1))
    continue
  fi
  if wait "${pids[$name]}"; then
    echo "unit: $name passed: $(grep -E '[0-9]+ passed, [0-9]+ failed' "build/unit/$name.log" | tail -1)"
    passed=$((passed + 1))
  else
    echo "unit: $name FAILED, last lines of build/unit/$name.log:"
    tail -8 "build/unit/$name.log" | sed 's/^/  /'
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
