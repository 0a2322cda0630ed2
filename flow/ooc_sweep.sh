#!/bin/bash
# Out-of-context runs of every unit: ooc_sweep.sh GRADE SEED [SEED...]
# Runs four units at a time and prints one line per unit, seed and clock.

set -uo pipefail
cd "$(dirname "$0")/.."
grade=$1
shift
out=${OOC_BUILD:-build/ooc}
mkdir -p "$out"
units=$(grep -v '^#' flow/ooc_units.txt | awk 'NF {print $1}')

# synthesize each unit once before the seeds run side by side
for unit in $units; do
  echo "$unit"
done | xargs -P "${JOBS:-4}" -I{} bash -c "OOC_BUILD=$out bash flow/ooc.sh {} $grade $1 > $out/{}_g${grade}_s$1.out 2>&1"
for seed in "${@:2}"; do
  for unit in $units; do
    echo "$unit"
  done | xargs -P "${JOBS:-4}" -I{} bash -c "OOC_BUILD=$out bash flow/ooc.sh {} $grade $seed > $out/{}_g${grade}_s$seed.out 2>&1"
done

# gather the figures
status=0
printf '%-24s %5s %4s  %-12s %9s %9s  %s\n' unit grade seed clock MHz target verdict
for seed in "$@"; do
  for unit in $units; do
    log=$out/${unit}_g${grade}_s$seed.out
    lines=$(grep -E '^timing: \S+ +[0-9.]+ MHz against' "$log" 2>/dev/null)
    if [ -z "$lines" ]; then
      printf '%-24s %5s %4s  %-12s %9s %9s  %s\n' "$unit" "$grade" "$seed" - - - "NO RESULT, see $log"
      status=1
      continue
    fi
    while read -r _ clock achieved _ _ target _ _ _ verdict; do
      printf '%-24s %5s %4s  %-12s %9s %9s  %s\n' "$unit" "$grade" "$seed" "$clock" "$achieved" "$target" "$verdict"
      [ "$verdict" = met ] || status=1
    done <<< "$lines"
  done
done
exit $status
