#!/bin/sh
# Link PHY unit tests

set -u
cd "$(dirname "$0")/../.."
build=build/phy/test
mkdir -p "$build"
failures=0

common="rtl/common/lnic_pkg.sv rtl/link/lnic_link_phy_pkg.sv rtl/common/lnic_sync_bit.sv
  rtl/common/lnic_reset_sync.sv rtl/common/lnic_reset_stage.sv rtl/common/lnic_async_fifo.sv rtl/common/lnic_handshake.sv
  rtl/link/lnic_link_phy_gear_reset.sv"
phy="rtl/link/lnic_link_phy_rx.sv rtl/link/lnic_link_phy_tx.sv rtl/link/lnic_link_train.sv
  rtl/link/lnic_link_phy.sv"
models="sim/ecp5/waivers.vlt sim/ecp5/*.v"

report() {
  if [ "$1" -eq 0 ]; then echo "phy: PASS $2"; else echo "phy: FAIL $2"; failures=$((failures + 1)); fi
}

echo "phy: lint lnic_link_phy"
verilator --lint-only -Wall -Wno-PINCONNECTEMPTY --timing --timescale 1ps/1ps tests/phy/lint.vlt \
  $common $phy $models --top-module lnic_link_phy
report $? "lint lnic_link_phy"

echo "phy: lint lnic_clocking"
verilator --lint-only -Wall -Wno-PINCONNECTEMPTY --timing --timescale 1ps/1ps tests/phy/lint.vlt \
  rtl/common/lnic_sync_bit.sv rtl/common/lnic_reset_sync.sv rtl/common/lnic_reset_stage.sv rtl/link/lnic_link_phy_gear_reset.sv \
  rtl/top/lnic_clocking.sv $models --top-module lnic_clocking
report $? "lint lnic_clocking"

echo "phy: building the loopback testbench"
verilator --binary --timing --timescale 1ps/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
  -Mdir "$build/obj" --top-module tb_link_phy -o tb_link_phy \
  $common $phy rtl/top/lnic_clocking.sv $models tests/phy/tb_board_lane.sv tests/phy/tb_link_phy.sv \
  > "$build/build.log" 2>&1
report $? "testbench build"

for seed in 1 2 3; do
  echo "phy: loopback seed $seed"
  "$build/obj/tb_link_phy" +seed=$seed +clkdivf_seed=$((seed * 7919)) > "$build/seed$seed.log" 2>&1
  grep -q "^tb: PASS" "$build/seed$seed.log"
  report $? "loopback seed $seed"
done

# The bank phase check must catch a gearbox reset released with the edge clock running
echo "phy: loopback with the transmit edge clock stop disabled"
"$build/obj/tb_link_phy" +seed=2 +clkdivf_seed=2 +no_gear_stop > "$build/no_gear_stop.log" 2>&1
grep -q "out of word phase" "$build/no_gear_stop.log"
report $? "bank phase check fails without the edge clock stop"

echo "phy: pin plan"
if [ -f rtl/top/lnic_top.sv ]; then
  yosys -q -p "read_slang /usr/local/share/yosys/ecp5/cells_bb.v $(find rtl -name '*.sv' | sort | tr '\n' ' ') --top lnic_top; write_json $build/top_ports.json" \
    > "$build/top_ports.log" 2>&1 &&
  python3 flow/pin_plan.py constr/lnic.lpf --netlist "$build/top_ports.json"
  report $? "pin plan of constr/lnic.lpf"
else
  echo "phy: rtl/top/lnic_top.sv is missing, so the pin plan cannot be checked"
  report 1 "pin plan of constr/lnic.lpf"
fi

echo "phy: pin plan on a bad LPF"
python3 flow/pin_plan.py tests/cases/bad_pins.lpf --ports tests/cases/top_ports.txt > "$build/bad_pins.log"
[ $? -ne 0 ] && grep -Eq "^[0-9]+ passed, [1-9][0-9]* failed$" "$build/bad_pins.log"
report $? "pin plan rejects tests/cases/bad_pins.lpf"

echo "phy: $failures failed"
[ "$failures" -eq 0 ]
