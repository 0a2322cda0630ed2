#!/bin/bash
# Place and route of the whole design: pnr.sh GRADE SEED [PLACER] [ROUTER]
# PNR_ARGS adds nextpnr options and PNR_TAG names the run folder for them;
# PNR_JSON picks another netlist. PNR_FLOORPLAN=constr/floorplan.py places
# with the unit regions, into a run folder ending in _regions, and
# FLOORPLAN_REGIONS picks some of them.

set -euo pipefail
cd "$(dirname "$0")/.."
grade=$1
seed=$2
placer=${3:-static}
router=${4:-router1}
out=build/pnr/g${grade}_s${seed}
[ "$placer/$router" = static/router1 ] || out=${out}_${placer}_${router}
extra=${PNR_ARGS:-}
[ -z "${PNR_TAG:-}" ] || out=${out}_${PNR_TAG}
netlist=${PNR_JSON:-build/synth/lnic_top.json}
floorplan=${PNR_FLOORPLAN:-}
if [ -n "$floorplan" ]; then
  extra="$extra --pre-place $floorplan"
  out=${out}_regions
fi
mkdir -p "$out"

# place and route
echo "pnr: grade $grade seed $seed, $placer placer, $router, ${floorplan:-no regions}, into $out"
start=$(date +%s)
rm -f "$out/routed.json" "$out/report.json"
nextpnr_status=0
nextpnr-ecp5 --85k --package CABGA756 --speed "$grade" \
  --json "$netlist" --lpf constr/lnic.lpf \
  --seed "$seed" --placer "$placer" --router "$router" $extra \
  --report "$out/report.json" --detailed-timing-report \
  --textcfg "$out/lnic.config" \
  --write "$out/routed.json" --log "$out/nextpnr.log" > /dev/null 2>&1 || nextpnr_status=$?
echo "pnr: finished in $(( $(date +%s) - start )) s"

# A clock that misses its target ends nextpnr with an error after the routed
# netlist is written, so the checks still run and the stage still fails.
status=0
if [ $nextpnr_status -ne 0 ]; then
  status=1
  if grep -q "^ERROR: Max frequency for clock" "$out/nextpnr.log" \
      && ! grep "^ERROR:" "$out/nextpnr.log" | grep -qv "^ERROR: Max frequency for clock" \
      && [ -s "$out/routed.json" ] && [ -s "$out/report.json" ]; then
    grep "^ERROR:" "$out/nextpnr.log"
    echo "pnr: timing missed, routed outputs written"
  else
    tail -30 "$out/nextpnr.log"
    echo "pnr: nextpnr failed"
    exit 1
  fi
fi

# draw the placement
python3 flow/placement_png.py "$out/routed.json" "$out/placement.png" ${floorplan:+--regions "$floorplan"}

# judge every clock, hold and crossings too
python3 flow/check_timing.py "$out" | tee "$out/timing.txt" || status=1
python3 flow/check_hold.py "$out/report.json" --speed "$grade" > "$out/hold.txt" 2>&1 || status=1
tail -3 "$out/hold.txt"
python3 flow/check_crossings.py "$out/report.json" "$out/routed.json" > "$out/crossings.txt" 2>&1 || status=1
tail -3 "$out/crossings.txt"
exit $status
