#!/bin/bash
# DP16KD model against small RTL RAMs, with and without output registers

set -uo pipefail
cd "$(dirname "$0")/../.."

fail() {
  echo "ebr: FAIL: $*"
  exit 1
}

for tool in yosys verilator python3; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
library=$(yosys-config --datdir)/ecp5
[ -f "$library/cells_sim.v" ] || fail "$library/cells_sim.v is missing"

out=build/unit/ebr
rm -rf "$out"
mkdir -p "$out"
python3 flow/cell_library.py "$library/cells_sim.v" "$out/cells_sim.v" --drop DP16KD || fail "cannot prepare the cell library"

# Synthesize each RAM, then move its read registers into the RAM where the pass allows
rams=(
  "ebr_wide:ebr_wide:"
  "ebr_bytes:ebr_bytes:"
  "ebr_single_1:ebr_single:-G WIDTH=1 -G DEPTH=16384 -G MODE=0"
  "ebr_single_2:ebr_single:-G WIDTH=2 -G DEPTH=8192 -G MODE=2"
  "ebr_single_4:ebr_single:-G WIDTH=4 -G DEPTH=4096 -G MODE=1"
  "ebr_single_9:ebr_single:-G WIDTH=9 -G DEPTH=2048 -G MODE=1"
  "ebr_single_18:ebr_single:-G WIDTH=18 -G DEPTH=1024 -G MODE=2"
  "ebr_async_clear:ebr_async_clear:"
  "ebr_true_dual:ebr_true_dual:"
  "ebr_table:ebr_table:"
  "ebr_mixed:ebr_mixed:"
)
moved=0
netlists=()
for entry in "${rams[@]}"; do
  IFS=: read -r name top parameters <<< "$entry"
  echo "ebr: synthesizing $name"
  # shellcheck disable=SC2086
  yosys -q -l "$out/$name.log" -p "read_slang tests/ebr/ebr_rams.sv --top $top $parameters; synth_ecp5 -nowidelut -top $top -json $out/$name.json" \
    > /dev/null 2>&1 || fail "synthesis of $name failed, see $out/$name.log"
  python3 flow/ebr_outreg.py "$out/$name.json" --top "$top" --output "$out/${name}_outreg.json" > "$out/${name}_outreg.txt" 2>&1 \
    || fail "output-register pass failed on $name, see $out/${name}_outreg.txt"
  count=$(grep -oE '[0-9]+ flip-flops moved' "$out/${name}_outreg.txt" | grep -oE '^[0-9]+' || echo 0)
  echo "ebr: $name: $(tail -1 "$out/${name}_outreg.txt")"
  moved=$((moved + count))
  for kind in gate outreg; do
    json=$out/$name.json
    [ "$kind" = outreg ] && json=$out/${name}_outreg.json
    yosys -q -p "read_json $json; rename $top ${name}_$kind; select -module ${name}_$kind; write_verilog -noattr -selected $out/${name}_$kind.v" \
      > "$out/${name}_$kind.write.log" 2>&1 || fail "cannot write $out/${name}_$kind.v"
    netlists+=("$out/${name}_$kind.v")
  done
done
[ "$moved" -gt 0 ] || fail "the output-register pass moved no flip-flop, so OUTREG is not tested"

# Build and run the comparison
build() {
  verilator --binary --timing -j 2 --top-module tb_ebr -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    +define+NO_INCLUDES -I"$library" -Mdir "$1" -o Vtb_ebr \
    tests/ebr/tb_ebr.sv tests/ebr/ebr_rams.sv "$out/cells_sim.v" sim/ecp5/DP16KD.v "${@:2}" \
    > "$1.build.log" 2>&1
}
echo "ebr: building the comparison with $moved flip-flops moved into output registers"
build "$out/sim" "${netlists[@]}" || { grep "%Error" "$out/sim.build.log" | head -10; fail "build failed, see $out/sim.build.log"; }
"$out/sim/Vtb_ebr" +verilator+quiet | tee "$out/run.log"
grep -qE '^[1-9][0-9]* passed, 0 failed$' "$out/run.log" || fail "netlists differ from the RTL, see $out/run.log"

# Set an output register without moving the flip-flops behind it, which adds a cycle
echo "ebr: planting an output register that adds a cycle in ebr_wide"
python3 - "$out/ebr_wide.json" "$out/ebr_wide_planted.json" <<'PLANT'
import json
import sys
design = json.load(open(sys.argv[1]))
for cell in design["modules"]["ebr_wide"]["cells"].values():
    if cell["type"] == "DP16KD":
        cell["parameters"]["REGMODE_A"] = cell["parameters"]["REGMODE_B"] = "OUTREG"
json.dump(design, open(sys.argv[2], "w"))
PLANT
yosys -q -p "read_json $out/ebr_wide_planted.json; rename ebr_wide ebr_wide_outreg; select -module ebr_wide_outreg; write_verilog -noattr -selected $out/ebr_wide_planted.v" \
  > /dev/null 2>&1 || fail "cannot write the planted netlist"
planted=()
for file in "${netlists[@]}"; do
  [ "$file" = "$out/ebr_wide_outreg.v" ] && file=$out/ebr_wide_planted.v
  planted+=("$file")
done
build "$out/planted" "${planted[@]}" || fail "build of the planted netlist failed, see $out/planted.build.log"
"$out/planted/Vtb_ebr" +verilator+quiet > "$out/planted.log"
if ! grep -qE '^[0-9]+ passed, [1-9][0-9]* failed$' "$out/planted.log" || ! grep -q "^FAIL wide" "$out/planted.log"; then
  fail "the planted output register in ebr_wide was not caught, see $out/planted.log"
fi
echo "ebr: planted output register caught: $(grep -m1 '^FAIL wide' "$out/planted.log" | cut -c1-100)"

echo "2 passed, 0 failed"
