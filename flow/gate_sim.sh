#!/bin/bash
# Gate-level smoke test: gate_sim.sh [--netlist FILE.json] [CASE]

set -uo pipefail
cd "$(dirname "$0")/.."
root=$(pwd)

fail() {
  echo "gate: FAIL: $*"
  exit 1
}

netlist=
case_name=smoke
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=${2:-}; shift 2 ;;
    -*) fail "unknown option $1" ;;
    *) case_name=$1; shift ;;
  esac
done

# check tools and libraries
for tool in yosys verilator python3 make; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
library=/usr/local/share/yosys/ecp5
for file in cells_sim.v common_sim.vh ccu2c_sim.vh; do
  [ -f "$library/$file" ] || fail "Yosys cell model $library/$file is missing"
done
[ -f "tests/cases/$case_name.txt" ] || fail "no case file tests/cases/$case_name.txt"

out=${GATE_BUILD:-build/gate}
mkdir -p "$out"
rm -f "$out/$case_name.log" "$out/cells.txt" "$out/lnic_top_gate.v" "$out/lnic_top_open.json" "$out/cells_sim.v"

# find or build the netlist
if [ -n "$netlist" ]; then
  [ -s "$netlist" ] || fail "netlist $netlist is missing or empty"
  echo "gate: using netlist $netlist"
else
  netlist=build/synth/lnic_top.json
  stale=
  if [ -s "$netlist" ]; then
    stale=$(find flow/synth.sh flow/carry_chains.py flow/clock_buffers.py flow/rtl.f rtl -newer "$netlist" \( -name '*.sv' -o -name '*.sh' -o -name '*.f' -o -name '*.py' \) | head -1)
  fi
  if [ ! -s "$netlist" ] || [ -n "$stale" ]; then
    echo "gate: synthesizing with flow/synth.sh"
    mkdir -p build/synth
    start=$(date +%s)
    bash flow/synth.sh > "$out/synth.log" 2>&1 || {
      grep -iE "error" build/synth/yosys.log | head -10; fail "synthesis failed, see build/synth/yosys.log"; }
    [ -s "$netlist" ] || fail "synthesis wrote no $netlist"
    echo "gate: synthesis took $(( $(date +%s) - start )) s"
  else
    echo "gate: reusing $netlist, newer than every RTL file"
  fi
fi

# drop the block RAM black box, which sim/ecp5 models
python3 flow/cell_library.py "$library/cells_sim.v" "$out/cells_sim.v" --drop DP16KD || fail "cannot prepare the cell library"

# list cell types and check each has a model
models=("$library/common_sim.vh" "$library/ccu2c_sim.vh" "$out/cells_sim.v" sim/ecp5/*.v sim/gate/*.v)
echo "gate: cell types in the netlist"
python3 flow/gate_cells.py "$netlist" --models "${models[@]}" --table "$out/cells.txt" || fail "netlist has cells without a model"

# write the Verilog netlist, with the carry outputs that nextpnr sees unconnected left open
echo "gate: writing $out/lnic_top_gate.v"
python3 flow/carry_chains.py "$netlist" --simulation --output "$out/lnic_top_open.json" || fail "cannot open the unconnected carry outputs"
yosys -q -l "$out/write.log" -p "read_json $out/lnic_top_open.json; select -module lnic_top; write_verilog -noattr -selected $out/lnic_top_gate.v" \
  > /dev/null 2>&1 || fail "cannot write the Verilog netlist, see $out/write.log"

# build the testbench against the netlist
# NO_INCLUDES keeps cells_sim.v from including the FD1* and IB/OB wrappers twice, which no
# simulator accepts. synth_ecp5 never emits those wrappers.
harness=$(make -s -f tb/Makefile --eval 'gate_harness: ; @echo $(HARNESS_SOURCES)' gate_harness) || fail "cannot read the harness list from tb/Makefile"
cxxflags=$(make -s -f tb/Makefile --eval 'gate_flags: ; @echo $(CXXFLAGS_TB)' gate_flags) || fail "cannot read the C++ flags from tb/Makefile"
jobs=${JOBS:-2}
echo "gate: building the testbench on the netlist with $jobs jobs"
start=$(date +%s)
# Verilator joins its output into one C++ file per job by default, and for the whole netlist
# each would hold about 300 MB, so the output is kept in four groups per job instead. Functions
# are split too, because the compiler spends most of its time on the few longest.
verilator --cc --exe --build --timing -j "$jobs" --output-groups $((jobs * 4)) --output-split-cfuncs 3000 \
  --top-module tb_top --timescale 1ps/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
  +define+NO_INCLUDES -I"$library" -O2 -CFLAGS "$cxxflags" -Mdir "$out/sim" -o Vtb_top \
  "$out/lnic_top_gate.v" "$out/cells_sim.v" sim/gate/*.v sim/ecp5/*.v tb/tb_top.sv $harness \
  > "$out/build.log" 2>&1 || {
  grep "%Error" "$out/build.log" | head -20; fail "testbench build on the netlist failed, see $out/build.log"; }
echo "gate: build took $(( $(date +%s) - start )) s"

# run the case
limit=${GATE_TIMEOUT:-7200}
echo "gate: running $case_name on the netlist, wall-clock limit $limit s"
start=$(date +%s)
timeout "$limit" "$out/sim/Vtb_top" "$root/tests/cases/$case_name.txt" > "$out/$case_name.log" 2>&1
result=$?
grep -E "^\[" "$out/$case_name.log" | awk 'NR % 10 == 1' | cut -c1-120
tail -3 "$out/$case_name.log"
echo "gate: run took $(( $(date +%s) - start )) s"
[ "$result" -ne 124 ] || fail "$case_name timed out after $limit s"

# judge exit status and tally together
if [ "$result" -ne 0 ] || ! tail -1 "$out/$case_name.log" | grep -qE '^[0-9]+ passed, 0 failed$'; then
  fail "$case_name on the netlist, exit status $result, see $out/$case_name.log"
fi
echo "gate: PASS $case_name on the synthesized netlist"
