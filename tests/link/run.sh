#!/bin/bash
# Link layer and transaction layer tests

set -u
cd "$(dirname "$0")/../.."
root=$(pwd)
build=build/link/test
mkdir -p "$build"
passed=0
failed=0

rtl_link="rtl/common/lnic_pkg.sv rtl/link/lnic_link_crc_pkg.sv rtl/link/lnic_link_rx.sv
  rtl/link/lnic_link_tx.sv rtl/link/lnic_link_layer.sv"
rtl_all="$rtl_link rtl/link/lnic_transaction_records.sv rtl/link/lnic_transaction_layer.sv
  rtl/link/lnic_host_link.sv"

report() {
  if [ "$1" -eq 0 ]; then
    echo "link: PASS $2"
    passed=$((passed + 1))
  else
    echo "link: FAIL $2"
    failed=$((failed + 1))
  fi
}

# Run one simulation and look for its pass line
simulate() {
  local binary=$1 name=$2
  shift 2
  timeout 600 "$binary" "$@" > "$build/$name.log" 2>&1
  grep -q "^tb: PASS" "$build/$name.log"
}

echo "link: lint"
verilator --lint-only -Wall -Wno-PINCONNECTEMPTY tests/link/lint.vlt $rtl_all --top-module lnic_host_link \
  > "$build/lint.log" 2>&1
report $? "verilator -Wall lnic_host_link"

echo "link: yosys read_slang"
yosys -q -p "read_slang $(echo $rtl_all) --top lnic_host_link; hierarchy -check -top lnic_host_link" \
  > "$build/slang.log" 2>&1
report $? "read_slang lnic_host_link"

# Build a testbench from the given RTL directory into its own folder
build_tb() {
  local top=$1 folder=$2 sources=$3
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Mdir "$folder" --top-module "$top" -o "$top" \
    $sources "$root/tests/link/$top.sv" > "$folder.log" 2>&1
}

echo "link: building the link-pair testbench"
build_tb tb_link_pair "$build/pair" "$(for f in $rtl_link; do echo "$root/$f"; done)"
report $? "build tb_link_pair"

echo "link: building the host-link testbench"
build_tb tb_host_link "$build/host" "$(for f in $rtl_all; do echo "$root/$f"; done)"
report $? "build tb_host_link"

pair=$build/pair/tb_link_pair
host=$build/host/tb_host_link

echo "link: CRC check values"
simulate "$pair" crc +test=crc
report $? "CRC functions"

for test in clean tail credit; do
  echo "link: pair $test"
  simulate "$pair" "pair_$test" +test=$test +seed=1
  report $? "pair $test"
done

for test in errors retrain down cold; do
  for seed in 1 2 3; do
    echo "link: pair $test seed $seed"
    simulate "$pair" "pair_${test}_$seed" +test=$test +seed=$seed
    report $? "pair $test seed $seed"
  done
done

for test in traffic errors header_flips down; do
  for seed in 1 2; do
    echo "link: host link $test seed $seed"
    simulate "$host" "host_${test}_$seed" +test=$test +seed=$seed
    report $? "host link $test seed $seed"
  done
done

for file in tests/cases/link_cex_*.txt; do
  name=$(basename "$file" .txt)
  echo "link: replaying $name"
  simulate "$host" "$name" +test=$name +case="$root/$file"
  report $? "$name"
done

# Each planted fault must make its test fail
plant() {
  local name=$1 file=$2 expression=$3 test=$4
  local folder=$build/plant_$name
  rm -rf "$folder.rtl"
  mkdir -p "$folder.rtl"
  cp rtl/common/lnic_pkg.sv rtl/link/lnic_link_*.sv rtl/link/lnic_transaction_*.sv rtl/link/lnic_host_link.sv "$folder.rtl/"
  for f in $file; do
    perl -0pi -e "$expression" "$folder.rtl/$(basename "$f")"
    if cmp -s "$f" "$folder.rtl/$(basename "$f")"; then
      echo "link: planted fault $name did not change $f"
      return 1
    fi
  done
  local sources="$folder.rtl/lnic_pkg.sv"
  for f in $rtl_all; do
    [ "$f" = rtl/common/lnic_pkg.sv ] || sources="$sources $folder.rtl/$(basename "$f")"
  done
  build_tb tb_host_link "$folder" "$sources" || return 1
  ! simulate "$folder/tb_host_link" "run_plant_$name" $test
}

echo "link: planted faults"
plant no_quarantine rtl/link/lnic_transaction_layer.sv 's/quarantine\[epoch\]\[read_head.tag\] \|\| //' \
  "+test=epoch +case=$root/tests/cases/link_cex_epoch_wrap.txt"
report $? "epoch wrap case fails without the tag quarantine"

plant no_replay_timer rtl/link/lnic_link_tx.sv "s/assign timer_expired  = active/assign timer_expired  = 1'b0 \&\& active/" \
  "+test=timer +case=$root/tests/cases/link_cex_no_replay_timer.txt"
report $? "replay timer case fails without the replay timer"

plant quarantine_unsent rtl/link/lnic_transaction_layer.sv 's/\(numbered \| granted_tags\)/(numbered | granted_tags | pending)/' \
  "+test=unsent +case=$root/tests/cases/link_cex_unsent_read_quarantine.txt"
report $? "unsent read case fails when unnumbered reads are quarantined"

plant cold_once rtl/link/lnic_link_layer.sv "s/(if \(announce\)\n\s*got_status <= 1'b1;)/if (announce) begin got_status <= 1'b1; cold_self <= 1'b0; end/" \
  "+test=cold +case=$root/tests/cases/link_cex_repeated_cold.txt"
report $? "repeated cold case fails when the cold flag clears at the status"

plant resend_delivered "rtl/link/lnic_link_rx.sv rtl/link/lnic_link_tx.sv" \
  "s/assign in_order  = judged_crc_ok && behind == '0;/assign in_order  = judged_crc_ok \&\& behind <= SEQ_BITS'(WINDOW);/; s/assign release_to        = warm_start \? far_expected/assign release_to        = warm_start ? oldest/" \
  "+test=renumber +case=$root/tests/cases/link_cex_warm_renumber.txt"
report $? "warm restart case fails when delivered packets are sent and taken again"

plant no_header_crc rtl/link/lnic_link_rx.sv "s/assign crc16_ok = syndrome == 16'h0;/assign crc16_ok = 1'b1;/" \
  "+test=header_flips +seed=2"
report $? "header flip test fails without the header CRC"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
