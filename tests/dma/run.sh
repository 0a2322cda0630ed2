#!/bin/bash
# DMA engine and packet buffer tests

set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/dma/tests
mkdir -p "$work"
cd "$work"

package=$root/rtl/common/lnic_pkg.sv
buffer_rtl=($root/rtl/dma/lnic_pkt_buffer.sv)
dma_rtl=($root/rtl/dma/lnic_dma_arbiter.sv $root/rtl/dma/lnic_dma_read.sv
         $root/rtl/dma/lnic_dma_write.sv $root/rtl/dma/lnic_pkt_buffer.sv
         $root/rtl/dma/lnic_dma.sv)

build() {
  local name=$1 top=$2
  shift 2
  echo "dma: building $name"
  verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style -j 2 \
    -Mdir "obj_$name" --top-module "$top" "$package" "$@" > "build_$name.log" 2>&1 || {
    tail -30 "build_$name.log"; echo "dma: build of $name failed"; exit 1; }
}

run() {
  local name=$1 top=$2 seed=$3
  echo "dma: running $name, seed $seed"
  if ! "./obj_$name/V$top" "+verilator+seed+$seed" > "run_${name}_$seed.log" 2>&1; then
    cat "run_${name}_$seed.log"; echo "dma: $name failed on seed $seed"; return 1
  fi
  cat "run_${name}_$seed.log"
  grep -q "PASS" "run_${name}_$seed.log" || { echo "dma: $name gave no verdict"; return 1; }
}

# Lint the unit; only the shared package is waived
printf '`verilator_config\nlint_off -file "*/lnic_pkg.sv"\nlint_off -rule SYMRSVDWORD -file "*/lnic_pkg.sv"\n' > lint.vlt
echo "dma: lint"
verilator --lint-only -Wall lint.vlt "$package" "${dma_rtl[@]}" --top-module lnic_dma > lint.log 2>&1 || {
  cat lint.log; echo "dma: lint failed"; exit 1; }

# Build and run
build pkt_buffer tb_lnic_pkt_buffer "${buffer_rtl[@]}" "$root/tests/dma/tb_lnic_pkt_buffer.sv"
build dma tb_lnic_dma "${dma_rtl[@]}" "$root/tests/dma/tb_lnic_dma.sv"
for seed in 1 2; do
  run pkt_buffer tb_lnic_pkt_buffer $seed
  run dma tb_lnic_dma $seed
done

[ "${1:-}" = mutants ] || { echo "dma: all tests passed"; exit 0; }

# Plant one bug at a time in a copy; each copy must fail its testbench. A fifth field names the
# drain check that must count the failure.
mutants=(
  "lnic_pkt_buffer.sv|row_t'(read_wrap\[s\])|row_t'(1'b0)|pkt_buffer"
  "lnic_pkt_buffer.sv|(5'(i) < wr_bytes)|(5'(i) <= wr_bytes)|pkt_buffer"
  "lnic_dma_read.sv|9'd256 - 9'(split_host\[5:0\])|9'd256|dma"
  "lnic_dma_read.sv|slot_status\[s\] <= ST_LINK_DOWN|slot_status[s] <= ST_OK|dma"
  "lnic_dma_read.sv|orphan_valid <= keep_offered|orphan_valid <= 1'b0|dma"
  "lnic_dma_read.sv|sweeping  <= 1'b1;|sweeping  <= 1'b0;|dma"
  "lnic_dma_write.sv|split_remaining > MAX_LENGTH|split_remaining > 11'd2047|dma"
  "lnic_dma.sv|txb_owner\[READ_LATENCY+1\]|txb_owner[READ_LATENCY]|dma"
  "lnic_dma.sv|desc_read_valid ? '0 : '1|'1|dma"
  "lnic_dma_read.sv|= draining ? ST_LINK_DOWN|= 1'b0 ? ST_LINK_DOWN|dma|status"
  "lnic_dma_read.sv|draining ? ST_LINK_DOWN|draining \&\& !length_bad \&\& !range_bad \&\& !align_bad ? ST_LINK_DOWN|dma|illegal"
  "lnic_dma_read.sv|finished\[s\] = slot_busy\[s\]|finished[s] = !draining \&\& slot_busy[s]|dma|missing"
  "lnic_dma_read.sv|(single_done_valid ? '0 : finish_pick)|(single_done_valid ? '0 : draining ? '0 : finish_pick)|dma|second"
  "lnic_dma_read.sv|draining <= restart_drain|draining <= 1'b0|dma|reads"
  "lnic_dma_read.sv|!split_desc ? split_remaining|!split_desc \&\& !draining ? split_remaining|dma|reopen"
  "lnic_dma_read.sv|alloc_mask   = issue ?|alloc_mask   = issue ^ (reject \&\& draining) ?|dma|tags"
)
for entry in "${mutants[@]}"; do
  IFS='|' read -r file pattern replacement bench check <<< "$entry"
  rm -rf mutant && mkdir -p mutant
  cp "$root"/rtl/dma/*.sv mutant/
  sed -i "s|$pattern|$replacement|" "mutant/$file"
  if cmp -s "mutant/$file" "$root/rtl/dma/$file"; then
    echo "dma: mutant '$pattern' in $file did not apply"; exit 1
  fi
  if [ "$bench" = pkt_buffer ]; then
    build mutant tb_lnic_pkt_buffer mutant/lnic_pkt_buffer.sv "$root/tests/dma/tb_lnic_pkt_buffer.sv"
    top=tb_lnic_pkt_buffer
  else
    build mutant tb_lnic_dma mutant/lnic_dma_arbiter.sv mutant/lnic_dma_read.sv \
      mutant/lnic_dma_write.sv mutant/lnic_pkt_buffer.sv mutant/lnic_dma.sv "$root/tests/dma/tb_lnic_dma.sv"
    top=tb_lnic_dma
  fi
  if run mutant $top 1 > /dev/null; then
    echo "dma: mutant '$pattern' in $file was not caught"; exit 1
  fi
  if [ -n "$check" ]; then
    tally=$(grep "drain check failures" run_mutant_1.log || true)
    if ! grep -Eq " $check [1-9]" <<< "$tally"; then
      echo "dma: mutant '$pattern' in $file failed, but not the $check check: $tally"; exit 1
    fi
    echo "dma: mutant '$pattern' in $file caught by the $check check, ${tally#tb_lnic_dma: }"
    continue
  fi
  echo "dma: mutant '$pattern' in $file caught"
done
echo "dma: all tests passed, every mutant caught"
