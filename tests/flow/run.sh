#!/bin/bash
# Crossing, hold and placed-path checks on the crossing demo and on bad inputs

set -u
cd "$(dirname "$0")/../.."
root=$(pwd)
build=build/signoff
mkdir -p "$build"
passed=0
failed=0

for tool in yosys nextpnr-ecp5 python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "signoff: $tool is not installed"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

rtl="$root/rtl/common/lnic_reset_sync.sv $root/rtl/common/lnic_sync_bit.sv"
rtl="$rtl $root/rtl/common/lnic_async_fifo.sv $root/rtl/common/lnic_handshake.sv"
rtl="$rtl $root/tests/cases/signoff_cdc_demo.sv"

# Synthesize, place and route one variant of the demo
build_demo() {
  local name=$1 direct=$2
  echo "signoff: synthesizing $name"
  if ! yosys -q -l "$build/$name.yosys.log" -p "read_slang -G DIRECT_CROSSING=$direct $rtl --top signoff_cdc_demo; synth_ecp5 -top signoff_cdc_demo -json $build/$name.json" > /dev/null 2>&1; then
    tail -5 "$build/$name.yosys.log"
    return 1
  fi
  echo "signoff: placing and routing $name"
  if ! nextpnr-ecp5 --85k --package CABGA756 --speed 8 --seed 1 \
      --json "$build/$name.json" --lpf tests/cases/signoff_cdc_demo.lpf \
      --report "$build/$name.report.json" --detailed-timing-report \
      --write "$build/$name.routed.json" --log "$build/$name.pnr.log" > /dev/null 2>&1; then
    tail -5 "$build/$name.pnr.log"
    return 1
  fi
}

# Run one check and compare its verdict with the expected one
expect() {
  local want=$1 label=$2 pattern=$3
  shift 3
  "$@" > "$build/$label.out" 2>&1
  local status=$?
  local verdict=wrong
  if [ "$want" = pass ]; then
    if [ $status -eq 0 ] && grep -Eq "^[0-9]+ passed, 0 failed$" "$build/$label.out"; then verdict=right; fi
  else
    if [ $status -ne 0 ] && grep -Eq "$pattern" "$build/$label.out"; then verdict=right; fi
  fi
  if [ $verdict = right ]; then
    echo "signoff: $label: expected $want, got it"
    passed=$((passed + 1))
  else
    echo "signoff: $label: expected $want, got exit $status; last lines of $build/$label.out:"
    tail -5 "$build/$label.out"
    failed=$((failed + 1))
  fi
}

# Build the good demo and the one with a direct crossing
if ! build_demo demo 0 || ! build_demo unsync 1; then
  echo "signoff: the demo did not build"
  echo "$passed passed, $((failed + 1)) failed"
  exit 1
fi
report=$build/demo.report.json
netlist=$build/demo.routed.json

# Judge the good demo
expect pass crossings_demo "" python3 flow/check_crossings.py "$report" "$netlist" --periods core=14.286,eth=8,link=7.143
expect pass hold_demo "" python3 flow/check_hold.py "$report" --speed 8

# Judge the unsynchronized crossing
expect fail crossings_unsync "link_direct.*unsynchronized crossing +FAIL" \
  python3 flow/check_crossings.py "$build/unsync.report.json" "$build/unsync.routed.json"

# Build the gearbox reset demo with the edge clock stop, then with it tied off
cells="$(yosys-config --datdir)/ecp5/cells_bb.v"
gear_rtl="$root/rtl/common/lnic_reset_sync.sv $root/rtl/link/lnic_link_phy_gear_reset.sv"
gear_rtl="$gear_rtl $root/tests/cases/signoff_gear_demo.sv"
for stop_tied in 0 1; do
  name=gear$stop_tied
  echo "signoff: synthesizing, placing and routing $name"
  yosys -q -l "$build/$name.yosys.log" -p "read_slang -G STOP_TIED=$stop_tied $cells $gear_rtl --top signoff_gear_demo; synth_ecp5 -top signoff_gear_demo -json $build/$name.json" > /dev/null 2>&1 \
    && nextpnr-ecp5 --85k --package CABGA756 --speed 8 --seed 1 \
      --json "$build/$name.json" --lpf tests/cases/signoff_gear_demo.lpf \
      --report "$build/$name.report.json" --detailed-timing-report \
      --write "$build/$name.routed.json" --log "$build/$name.pnr.log" > /dev/null 2>&1 \
    || echo "signoff: $name did not build"
done

# Accept the sequenced gearbox reset, and refuse it when its edge clock is never stopped
expect pass crossings_gear_sequenced "" \
  python3 flow/check_crossings.py "$build/gear0.report.json" "$build/gear0.routed.json" --periods core=14.286,link=7.143
expect fail crossings_gear_running 'gear_reset -> link_rx_data\$tr_io\$IOL \(LSR\) .*not a reset synchronizer +FAIL' \
  python3 flow/check_crossings.py "$build/gear1.report.json" "$build/gear1.routed.json" --periods core=14.286,link=7.143

# Skew one Gray bit past the source period less the margin, still inside the destination period
python3 tests/flow/edit_report.py skew "$report" "$build/skew.report.json" word_fifo.rd_gray_meta 8.0
expect fail crossings_gray_skew "gray bus: word_fifo.rd_pointer_gray .* FAIL" \
  python3 flow/check_crossings.py "$build/skew.report.json" "$netlist"

# Make one synchronizer stage too fast for hold
python3 tests/flow/edit_report.py hold "$report" "$build/hold.report.json" toggle_sync.stage 0.45
expect fail hold_negative "link_level_TRELLIS_FF_Q\.M .* FAIL" \
  python3 flow/check_hold.py "$build/hold.report.json" --speed 8

# Give an arrival below the clock-to-out
python3 tests/flow/edit_report.py floor "$report" "$build/floor.report.json" toggle_sync.stage 0.1
expect fail hold_floor "below the driver's clock-to-out" \
  python3 flow/check_hold.py "$build/floor.report.json" --speed 8

# Truncated, incomplete and missing reports
python3 tests/flow/edit_report.py truncate "$report" "$build/truncated.report.json"
expect fail crossings_truncated "not valid JSON" python3 flow/check_crossings.py "$build/truncated.report.json" "$netlist"
expect fail hold_truncated "not valid JSON" python3 flow/check_hold.py "$build/truncated.report.json" --speed 8

python3 tests/flow/edit_report.py drop "$report" "$build/drop.report.json"
expect fail crossings_no_section "no detailed_net_timings section" python3 flow/check_crossings.py "$build/drop.report.json" "$netlist"
expect fail hold_no_section "no detailed_net_timings section" python3 flow/check_hold.py "$build/drop.report.json" --speed 8

python3 tests/flow/edit_report.py unparsed "$report" "$build/unparsed.report.json"
expect fail crossings_unparsed "unparsed entry" python3 flow/check_crossings.py "$build/unparsed.report.json" "$netlist"
expect fail hold_unparsed "unparsed entry" python3 flow/check_hold.py "$build/unparsed.report.json" --speed 8

expect fail crossings_missing "cannot read" python3 flow/check_crossings.py "$build/none.report.json" "$netlist"
expect fail hold_missing "cannot read" python3 flow/check_hold.py "$build/none.report.json" --speed 8

# Estimate placed paths on the routed demo, then on a truncated netlist
if python3 flow/placed_paths.py "$netlist" --period core_clk=14.286 > "$build/paths_demo.out" 2>&1 \
    && grep -Eq '^\$glbnet\$core_clk\S* +14\.286 ' "$build/paths_demo.out"; then
  echo "signoff: paths_demo: expected pass, got it"
  passed=$((passed + 1))
else
  echo "signoff: paths_demo: expected pass; last lines of $build/paths_demo.out:"
  tail -5 "$build/paths_demo.out"
  failed=$((failed + 1))
fi
head -c 1000 "$netlist" > "$build/truncated.routed.json"
if ! python3 flow/placed_paths.py "$build/truncated.routed.json" > "$build/paths_truncated.out" 2>&1 \
    && grep -q "not valid JSON" "$build/paths_truncated.out"; then
  echo "signoff: paths_truncated: expected fail, got it"
  passed=$((passed + 1))
else
  echo "signoff: paths_truncated: expected fail; last lines of $build/paths_truncated.out:"
  tail -5 "$build/paths_truncated.out"
  failed=$((failed + 1))
fi

# Count cells per unit on a small sample, then on bad netlists
if python3 flow/unit_usage.py tests/cases/unit_usage_sample.json > "$build/usage_sample.out" 2>&1 \
    && grep -Eq '^total +4 +12 +2 +1 ' "$build/usage_sample.out" \
    && grep -Eq '^transmit and receive engines +0 +8 ' "$build/usage_sample.out"; then
  echo "signoff: usage_sample: expected pass, got it"
  passed=$((passed + 1))
else
  echo "signoff: usage_sample: expected pass; last lines of $build/usage_sample.out:"
  tail -5 "$build/usage_sample.out"
  failed=$((failed + 1))
fi
echo '{"modules": {"lnic_top": {"cells": {}}}}' > "$build/empty_top.json"
expect fail usage_empty "no LUT4 or flip-flop cells" python3 flow/unit_usage.py "$build/empty_top.json"
expect fail usage_truncated "cannot read lnic_top" python3 flow/unit_usage.py "$build/truncated.routed.json"

# Refuse I/O budget inputs that lack a file, a section or a pin net
budget_case=tests/cases/io_budget_missing_net
expect fail budget_missing_run "cannot read .*report.json" python3 flow/io_budget.py "$build/no_run" --speed 8
expect fail budget_missing_net 'net link_rx_data\[0\]\$TRELLIS_IO_IN .* not found in the report' \
  python3 flow/io_budget.py "$budget_case" --speed 8

mkdir -p "$build/budget_no_section" "$build/budget_truncated"
cp "$budget_case/routed.json" "$build/budget_no_section/routed.json"
cp "$budget_case/routed.json" "$build/budget_truncated/routed.json"
echo '{"critical_paths": []}' > "$build/budget_no_section/report.json"
head -c 100 "$budget_case/report.json" > "$build/budget_truncated/report.json"
expect fail budget_no_section "no detailed_net_timings section" \
  python3 flow/io_budget.py "$build/budget_no_section" --speed 8
expect fail budget_truncated "not valid JSON" python3 flow/io_budget.py "$build/budget_truncated" --speed 8

# Refuse a routed netlist whose RXC has no global buffer
mkdir -p "$build/budget_no_buffer"
python3 - "$build/budget_no_buffer" <<'PYTHON'
import json, sys
pins = [f"link_rx_data[{lane}]" for lane in range(16)] + ["link_rx_frame"]
pins += [f"rgmii_rxd[{bit}]" for bit in range(24)] + [f"rgmii_rx_ctl[{port}]" for port in range(6)]
nets = [{"net": f"{pin}$TRELLIS_IO_IN", "endpoints": [{"cell": f"{pin}$tr_io$IOL", "port": "DI", "delay": [0.6, 0.6]}]}
        for pin in pins]
json.dump({"detailed_net_timings": nets}, open(f"{sys.argv[1]}/report.json", "w"))
json.dump({"modules": {"top": {"cells": {}}}}, open(f"{sys.argv[1]}/routed.json", "w"))
PYTHON
expect fail budget_no_buffer 'global buffers of rgmii_rxc\[0\]' python3 flow/io_budget.py "$build/budget_no_buffer" --speed 8

# Move a registered RAM read into the output register, leave a read into logic alone
echo "signoff: synthesizing the output-register demo"
if yosys -q -l "$build/outreg.yosys.log" -p "read_slang tests/cases/ebr_outreg_demo.sv --top ebr_outreg_demo; synth_ecp5 -nowidelut -top ebr_outreg_demo -json $build/outreg.json" > /dev/null 2>&1; then
  if python3 flow/ebr_outreg.py "$build/outreg.json" --top ebr_outreg_demo --output "$build/outreg_moved.json" \
      > "$build/outreg_demo.out" 2>&1 \
      && grep -q "1 read ports of 2 block RAMs use the output register, 18 flip-flops moved" "$build/outreg_demo.out" \
      && grep -q '"REGMODE_B": "OUTREG"\|"REGMODE_A": "OUTREG"' "$build/outreg_moved.json"; then
    echo "signoff: outreg_demo: expected pass, got it"
    passed=$((passed + 1))
  else
    echo "signoff: outreg_demo: expected pass; last lines of $build/outreg_demo.out:"
    tail -5 "$build/outreg_demo.out"
    failed=$((failed + 1))
  fi
else
  echo "signoff: outreg_demo: synthesis failed, see $build/outreg.yosys.log"
  failed=$((failed + 1))
fi
expect fail outreg_no_ram "has no block RAM" python3 flow/ebr_outreg.py "$build/empty_top.json"
expect fail outreg_truncated "cannot read" python3 flow/ebr_outreg.py "$build/truncated.routed.json"

# Buffer flop-driven RAM inputs whose hold can fail, and refuse bad input
echo "signoff: synthesizing the hold-buffer demo"
if yosys -q -l "$build/hold.yosys.log" -p "read_slang tests/cases/ebr_hold_demo.sv --top ebr_hold_demo; synth_ecp5 -nowidelut -top ebr_hold_demo -json $build/hold.json" > /dev/null 2>&1; then
  if python3 flow/ebr_hold.py "$build/hold.json" --top ebr_hold_demo --output "$build/hold_buffered.json" \
      > "$build/hold_demo.out" 2>&1 \
      && grep -q "18 buffers added" "$build/hold_demo.out" \
      && [ "$(grep -o '"INIT": "1010101010101010"' "$build/hold_buffered.json" | wc -l)" -ge 18 ] \
      && yosys -q -p "read_json $build/hold_buffered.json" > "$build/hold_read.log" 2>&1; then
    echo "signoff: hold_demo: expected pass, got it"
    passed=$((passed + 1))
  else
    echo "signoff: hold_demo: expected pass; last lines of $build/hold_demo.out:"
    tail -5 "$build/hold_demo.out"
    failed=$((failed + 1))
  fi
else
  echo "signoff: hold_demo: synthesis failed, see $build/hold.yosys.log"
  failed=$((failed + 1))
fi
expect fail hold_buffer_truncated "not valid JSON" python3 flow/ebr_hold.py "$build/truncated.routed.json"
expect fail hold_buffer_database "cannot read timing database" python3 flow/ebr_hold.py "$build/hold.json" --top ebr_hold_demo --database "$build/no_database"

# Route ten clocks, eight with block RAMs, as nextpnr promotes them and then with the global buffers
echo "signoff: synthesizing, placing and routing the clock globals demo"
for name in globals_plain globals_buffered; do
  mkdir -p "$build/$name"
done
if yosys -q -l "$build/globals.yosys.log" -p "read_slang tests/cases/clock_globals_demo.sv --top clock_globals_demo; synth_ecp5 -nowidelut -top clock_globals_demo -json $build/globals_plain.json" > /dev/null 2>&1 \
    && python3 flow/clock_buffers.py "$build/globals_plain.json" --top clock_globals_demo --output "$build/globals_buffered.json" > "$build/globals_buffers.out" 2>&1; then
  for name in globals_plain globals_buffered; do
    # The demo has no pin plan, so its pins are left to nextpnr.
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --seed 1 --json "$build/$name.json" --lpf-allow-unconstrained \
      --report "$build/$name/report.json" --log "$build/$name/nextpnr.log" > /dev/null 2>&1 || echo "signoff: $name did not route"
  done
else
  echo "signoff: the clock globals demo did not build, see $build/globals.yosys.log and $build/globals_buffers.out"
fi
expect fail globals_plain "10 DCCA but 8 nets on globals" python3 flow/check_timing.py "$build/globals_plain"
expect pass globals_buffered "" python3 flow/check_timing.py "$build/globals_buffered"
python3 - "$build/globals_plain.json" "$build/globals_crowded.json" <<'CROWD'
import json
import sys
design = json.load(open(sys.argv[1]))
module = design["modules"]["clock_globals_demo"]
clock = next(cell for cell in module["cells"].values() if cell["type"] == "DP16KD")
for index in range(9):
    copy = json.loads(json.dumps(clock))
    copy["connections"]["CLKA"] = copy["connections"]["CLKB"] = [1000000 + index]
    module["cells"]["crowd_%d" % index] = copy
    for flop in range(5):
        module["cells"]["crowd_%d_%d" % (index, flop)] = {
            "type": "TRELLIS_FF", "parameters": {}, "attributes": {},
            "port_directions": {"CLK": "input", "DI": "input", "Q": "output"},
            "connections": {"CLK": [1000000 + index], "DI": ["0"], "Q": [2000000 + 10 * index + flop]}}
json.dump(design, open(sys.argv[2], "w"))
CROWD
expect fail globals_crowded "clocks, 17 of them with block RAM loads" \
  python3 flow/clock_buffers.py "$build/globals_crowded.json" --top clock_globals_demo --output "$build/globals_crowded_out.json"
expect fail globals_truncated "not valid JSON" python3 flow/clock_buffers.py "$build/truncated.routed.json"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
