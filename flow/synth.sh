#!/bin/bash
# Whole-design synthesis for the LFE5U-85F

set -euo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/synth
cells="$(yosys-config --datdir)/ecp5/cells_bb.v"

echo "synth: yosys read_slang and synth_ecp5 on lnic_top"
start=$(date +%s)
yosys -q -l build/synth/yosys.log -p "
  read_slang $cells -f flow/rtl.f --top lnic_top
  hierarchy -check -top lnic_top
  synth_ecp5 -nowidelut -top lnic_top -json build/synth/lnic_top.json
  tee -q -o build/synth/stat.txt stat
" > /dev/null
echo "synth: finished in $(( $(date +%s) - start )) s"

# move the flip-flops behind block RAM reads into the output registers
python3 flow/ebr_outreg.py build/synth/lnic_top.json | tee build/synth/outreg.txt | tail -1

# buffer the flop-driven block RAM inputs whose hold a neighbouring flop can miss
python3 flow/ebr_hold.py build/synth/lnic_top.json | tee build/synth/hold.txt | tail -1

# start and end each carry chain inside its own cells, not in packer feed cells
python3 flow/carry_chains.py build/synth/lnic_top.json | tee build/synth/carry.txt | tail -1

# give every clock a global buffer, named so that nextpnr routes each on a global
python3 flow/clock_buffers.py build/synth/lnic_top.json | tee build/synth/clocks.txt | tail -1
grep -E "LUT4|TRELLIS_FF|DP16KD|TRELLIS_DPR16X4|CCU2C|MULT18" build/synth/stat.txt | tail -8
