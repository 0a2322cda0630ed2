#!/bin/bash
# Out-of-context place and route of one unit: ooc.sh UNIT GRADE SEED
# The clock targets come from flow/ooc_units.txt. OOC_BUILD names another
# build folder, OOC_ARGS adds nextpnr options.

set -euo pipefail
cd "$(dirname "$0")/.."
unit=$1
grade=$2
seed=$3
line=$(awk -v unit="$unit" '$1 == unit' flow/ooc_units.txt)
if [ -z "$line" ]; then
  echo "ooc: $unit has no line in flow/ooc_units.txt"
  exit 1
fi
out=${OOC_BUILD:-build/ooc}/${unit}
run=$out/g${grade}_s${seed}
mkdir -p "$run"
cells="$(yosys-config --datdir)/ecp5/cells_bb.v"

# synthesize once per RTL content
digest=$( (cat flow/rtl.f rtl/*/*.sv flow/ebr_outreg.py flow/ebr_hold.py flow/carry_chains.py; echo "$unit") | sha256sum | cut -c1-16)
if [ "$(cat "$out/rtl.sha256" 2>/dev/null)" != "$digest" ]; then
  echo "ooc: synthesizing $unit"
  rm -f "$out/rtl.sha256"
  # cut the I/O cells, which must sit on pins, and expose their nets as ports
  yosys -q -l "$out/yosys.log" -p "
    read_slang $cells -f flow/rtl.f --top $unit
    hierarchy -check -top $unit
    synth_ecp5 -nowidelut -top $unit
    select -set iocells t:DELAYF t:IDDRX1F t:ODDRX1F t:IDDRX2F t:ODDRX2F t:ECLKSYNCB t:CLKDIVF t:ECLKBRIDGECS
    select -set cutin  @iocells %co:+[Q,Q0,Q1,Q2,Q3,CDIVX,ECLKO,ECLKOUT,Z] @iocells %d w:* %i
    select -set cutout @iocells %ci:+[D,D0,D1,D2,D3,A,LOADN,MOVE,DIRECTION,RST,STOP,SCLK,ECLK,CLK,CLKI,ECLKI,SEL] @iocells %d w:* %i
    expose -input @cutin
    expose @cutout
    delete @iocells
    opt_clean
    tee -q -o $out/stat.txt stat
    write_json $out/netlist.json
  " > /dev/null
  python3 flow/ebr_outreg.py "$out/netlist.json" --top "$unit" --allow-empty | tail -1
  python3 flow/ebr_hold.py "$out/netlist.json" --top "$unit" | tail -1
  python3 flow/carry_chains.py "$out/netlist.json" --top "$unit" | tail -1
  echo "$digest" > "$out/rtl.sha256"
fi

# constrain every clock of the unit
script=$run/clocks.py
: > "$script"
for pair in $(echo "$line" | cut -d' ' -f2- ); do
  echo "ctx.addClock(\"${pair%%=*}\", ${pair##*=})" >> "$script"
done

echo "ooc: $unit grade $grade seed $seed"
start=$(date +%s)
status=0
nextpnr-ecp5 --85k --package CABGA756 --speed "$grade" --out-of-context \
  --json "$out/netlist.json" --pre-pack "$script" --seed "$seed" \
  --placer static --router router1 --threads 1 ${OOC_ARGS:-} \
  --report "$run/report.json" --detailed-timing-report \
  --log "$run/nextpnr.log" > /dev/null 2>&1 || status=$?
echo "ooc: nextpnr finished in $(( $(date +%s) - start )) s with status $status"
if [ ! -s "$run/report.json" ]; then
  tail -20 "$run/nextpnr.log"
  echo "ooc: no report"
  exit 1
fi
python3 flow/check_timing.py "$run" | tee "$run/timing.txt" || status=1

# every listed clock must have been timed
for pair in $(echo "$line" | cut -d' ' -f2- ); do
  if ! grep -q "timing: \S*${pair%%=*}\S* " "$run/timing.txt"; then
    echo "ooc: clock ${pair%%=*} was not timed"
    status=1
  fi
done
exit $status
