#!/bin/bash
# Carry-chain pass on small adders and compares, simulated and packed

set -uo pipefail
cd "$(dirname "$0")/../.."

fail() {
  echo "carry: FAIL: $*"
  exit 1
}

for tool in yosys verilator nextpnr-ecp5 python3; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
library=$(yosys-config --datdir)/ecp5
[ -f "$library/cells_sim.v" ] || fail "$library/cells_sim.v is missing"

out=build/unit/carry
rm -rf "$out"
mkdir -p "$out"

# synthesize, then repack the chains
echo "carry: synthesizing carry_ops"
yosys -q -l "$out/synth.log" -p "read_slang tests/carry/carry_ops.sv --top carry_ops; synth_ecp5 -nowidelut -top carry_ops -json $out/plain.json" \
  > /dev/null 2>&1 || fail "synthesis failed, see $out/synth.log"
python3 flow/carry_chains.py "$out/plain.json" --top carry_ops --output "$out/packed.json" > "$out/pass.txt" 2>&1 \
  || fail "carry pass failed, see $out/pass.txt"
cat "$out/pass.txt"
grep -qE '^carry chains: [0-9]+ chains, [1-9][0-9]* repacked' "$out/pass.txt" || fail "no chain was repacked, so the rewrite is not tested"

# write each netlist as a module of its own, with unconnected carry outputs left open
write_netlist() {
  python3 flow/carry_chains.py "$1" --top carry_ops --simulation --output "$out/$2.json" > /dev/null \
    || fail "cannot open the carry outputs of $1"
  yosys -q -p "read_json $out/$2.json; rename carry_ops $2; write_verilog -noattr $out/$2.v" > "$out/$2.write.log" 2>&1 \
    || fail "cannot write $out/$2.v"
}
write_netlist "$out/plain.json" carry_ops_plain
write_netlist "$out/packed.json" carry_ops_packed

# compare RTL, netlist and repacked netlist
simulate() {
  local name=$1 packed=$2
  verilator --binary --top-module tb_carry -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    +define+NO_INCLUDES -I"$library" -Mdir "$out/$name" -o Vtb_carry \
    tests/carry/tb_carry.sv tests/carry/carry_ops.sv "$library/cells_sim.v" "$out/carry_ops_plain.v" "$packed" \
    > "$out/$name.build.log" 2>&1 || return 2
  "$out/$name/Vtb_carry" > "$out/$name.log" 2>&1
  grep -m1 "vectors" "$out/$name.log"
}
echo "carry: simulating RTL, netlist and repacked netlist"
simulate sim "$out/carry_ops_packed.v"
[ $? -ne 2 ] || fail "build failed, see $out/sim.build.log"
grep -qE '^1 passed, 0 failed$' "$out/sim.log" || fail "the netlists differ from the RTL, see $out/sim.log"

# pack both without pins: the repacked one must need fewer logic cells and no feed cells on repacked chains
pack() {
  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --pack-only \
    --json "$out/$1.json" --write "$out/$1.packed.json" --log "$out/$1.pack.log" > /dev/null 2>&1 \
    || fail "packing $1 failed, see $out/$1.pack.log"
  grep -oE 'TRELLIS_COMB: +[0-9]+' "$out/$1.pack.log" | grep -oE '[0-9]+$'
}
before=$(pack plain)
after=$(pack packed)
# a feed cell is left only where a carry comes from logic or goes to it
feeds=$(python3 - "$out/packed.packed.json" <<'FEEDS'
import collections
import json
import sys
cells = next(iter(json.load(open(sys.argv[1]))["modules"].values()))["cells"]
drivers, sinks = {}, collections.defaultdict(list)
for name, cell in cells.items():
    for port, bits in cell["connections"].items():
        for bit in bits:
            if isinstance(bit, int):
                if cell["port_directions"][port] == "output":
                    drivers[bit] = name
                else:
                    sinks[bit].append(name)
constant_feeds = unused_outs = 0
for name, cell in cells.items():
    if not (name.startswith("$nextpnr_CCU2C") and name.endswith("COMB0")):
        continue
    feed_in = cell["connections"].get("A", [])
    sum_out = cell["connections"].get("F", [])
    if feed_in and drivers.get(feed_in[0], "").startswith("$PACKER_"):
        constant_feeds += 1
    if not feed_in and not (sum_out and sinks.get(sum_out[0])):
        unused_outs += 1
print(constant_feeds, unused_outs)
FEEDS
) || fail "cannot read the packed netlist"
read -r constant_feeds unused_outs <<< "$feeds"
tapped=$(grep -oE '[0-9]+ kept for their taps' "$out/pass.txt" | grep -oE '^[0-9]+')
echo "carry: logic cells packed $before before the pass, $after after"
echo "carry: packer feed cells left for $constant_feeds constant carries ($tapped tapped chains) and $unused_outs unused carry outs"
[ -n "$before" ] && [ -n "$after" ] && [ -n "$tapped" ] || fail "no TRELLIS_COMB count in the pack logs or no pass summary"
[ "$after" -lt "$before" ] || fail "the pass saved no logic cell"
[ "$constant_feeds" -le "$tapped" ] && [ "$unused_outs" -eq 0 ] || fail "the packer still adds feed cells the pass should have saved"

# plant a wrong constant carry in one repacked chain, which the comparison must catch
echo "carry: planting a carry-in of zero where one is needed"
python3 - "$out/packed.json" "$out/planted.json" <<'PLANT' || fail "no repacked chain with a carry-in of one to plant in"
import json
import sys
design = json.load(open(sys.argv[1]))
for cell in design["modules"]["carry_ops"]["cells"].values():
    if cell["type"] == "CCU2C" and cell["connections"]["CIN"] == ["x"] and int(cell["parameters"]["INIT0"], 2) == 0x0008:
        cell["parameters"]["INIT0"] = format(0, "016b")
        break
else:
    sys.exit(1)
json.dump(design, open(sys.argv[2], "w"))
PLANT
write_netlist "$out/planted.json" carry_ops_planted_netlist
sed 's/module carry_ops_planted_netlist/module carry_ops_packed/' "$out/carry_ops_planted_netlist.v" > "$out/carry_ops_planted.v"
simulate planted "$out/carry_ops_planted.v"
[ $? -ne 2 ] || fail "build of the planted netlist failed, see $out/planted.build.log"
grep -qE '^0 passed, 1 failed$' "$out/planted.log" || fail "the planted carry-in was not caught, see $out/planted.log"
echo "carry: planted carry-in caught: $(grep -m1 '^FAIL' "$out/planted.log" | cut -c1-80)"

echo "2 passed, 0 failed"
