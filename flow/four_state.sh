#!/bin/bash
# Four-state run of the RTL top level in Icarus: four_state.sh [--define NAME[=VALUE]]... [--rtl FILE.f]

set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "four-state: FAIL: $*"
  exit 1
}

defines=()
file_list=flow/rtl.f
while [ $# -gt 0 ]; do
  case $1 in
    --define) defines+=("-D$2"); shift 2 ;;
    --rtl) file_list=$2; shift 2 ;;
    *) fail "unknown argument $1" ;;
  esac
done

# check tools
for tool in yosys iverilog vvp; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
library=/usr/local/share/yosys/ecp5
for file in cells_bb.v cells_sim.v; do
  [ -f "$library/$file" ] || fail "$library/$file is missing"
done
[ -f "$file_list" ] || fail "file list $file_list is missing"

out=build/four_state
mkdir -p "$out"
rm -f "$out/lnic_top_rtl.v" "$out/tb.vvp" "$out/run.log" "$out/cells_sim.v"

# write a plain-Verilog RTL netlist
# Icarus cannot parse the packed structs and package imports of the RTL, so Yosys elaborates
# it and stops before technology mapping. No opt pass runs, because it would merge the
# internal names that the testbench probes. cells_bb.v gives the primitives their parameters.
# pmuxtree turns each case into a tree of two-way muxes, because write_verilog would write
# it as a casez that takes the default on an unknown select and so hides the x.
# write_verilog has no form for \$bwmux, so those cells are split into bit muxes first.
echo "four-state: elaborating the RTL with Yosys from $file_list"
yosys -q -l "$out/yosys.log" -p "read_slang $library/cells_bb.v -f $file_list --top lnic_top; hierarchy -check -top lnic_top; proc; pmuxtree; simplemap t:\$bwmux; write_verilog -noattr $out/lnic_top_rtl.v" \
  > /dev/null 2>&1 || {
  grep -iE "error" "$out/yosys.log" | head -10; fail "Yosys could not elaborate the RTL, see $out/yosys.log"; }
echo "four-state: wrote $out/lnic_top_rtl.v ($(grep -c . "$out/lnic_top_rtl.v") lines)"

# drop the block RAM black box, which sim/ecp5 models
python3 flow/cell_library.py "$library/cells_sim.v" "$out/cells_sim.v" --drop DP16KD > /dev/null || fail "cannot prepare the cell library"

# compile with the primitive models
echo "four-state: compiling with iverilog ${defines[*]}"
start=$(date +%s)
iverilog -g2012 -DNO_INCLUDES -I"$library" "${defines[@]}" -s tb_four_state -o "$out/tb.vvp" \
  tests/four_state/tb_four_state.sv "$out/lnic_top_rtl.v" sim/ecp5/*.v sim/gate/*.v "$out/cells_sim.v" \
  > "$out/compile.log" 2>&1 || {
  head -20 "$out/compile.log"; fail "iverilog could not compile the testbench, see $out/compile.log"; }
echo "four-state: compile took $(( $(date +%s) - start )) s"

# run with a wall-clock limit
limit=${FOUR_STATE_TIMEOUT:-3600}
echo "four-state: running, wall-clock limit $limit s"
start=$(date +%s)
timeout "$limit" vvp -n "$out/tb.vvp" 2>&1 | tee "$out/run.log" | grep -v "^PASS"
result=${PIPESTATUS[0]}
echo "four-state: run took $(( $(date +%s) - start )) s"
[ "$result" -ne 124 ] || fail "run timed out after $limit s"

# judge the tally, which must be the last line
tally=$(tail -1 "$out/run.log")
if [ "$result" -ne 0 ] || ! echo "$tally" | grep -qE '^[1-9][0-9]* passed, 0 failed$'; then
  fail "unknown values after reset, or no tally (exit status $result), see $out/run.log"
fi
echo "four-state: PASS, no unknown output or handshake after reset"
