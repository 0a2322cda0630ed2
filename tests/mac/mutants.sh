#!/bin/bash
# Planted faults that the testbenches must catch

set -u
cd "$(dirname "$0")"
root=$(cd ../.. && pwd)
work=$root/build/mac/mutants
caught=0
missed=0

# name, file under rtl/, original text, replacement, make target
faults=(
  "fifo_one_sided_reset|common/lnic_async_fifo.sv|assign both_out_of_reset = wr_rst_n \& rd_rst_n;|assign both_out_of_reset = wr_rst_n;|fifo"
  "tx_hold_ignored|mac/lnic_mac_tx.sv|(held\[frame_set\] \&\& !frame_resend)|(1'b0 \&\& !frame_resend)|mac"
  "rx_abort_on_reset_lost|mac/lnic_mac_rx_core.sv|&& (reset_pending$|\&\& (1'b0|mac"
  "rx_stamp_latency|mac/lnic_rgmii_mac.sv|RX_STAMP_LATENCY = 60|RX_STAMP_LATENCY = 52|mac"
  "rx_stamp_room_ignored|mac/lnic_rgmii_mac.sv|stamp_level >= STAMP_LIMIT|1'b0|mac"
  "bridge_stale_answer|common/lnic_reg_bridge.sv|response_sequence == current_sequence|1'b1|bridge"
  "slot_drift|ptp/lnic_time_slots.sv|read_start + read_duration;|read_start + read_duration + 32'd64;|ptp"
  "ptp_carry_lost|ptp/lnic_ptp_clock.sv|high + 32'(carry)|high|ptp"
  "mdio_turnaround|mac/lnic_mdio.sv|bit_index < 6'd46|bit_index < 6'd47|mdio"
  "counter_carry_lost|mac/lnic_mac_counter_bank.sv|32'(add_high \&\& carry)|32'(1'b0)|mdio"
)

for fault in "${faults[@]}"; do
  IFS='|' read -r name file original replacement target <<< "$fault"
  echo "mutants: $name in $file"
  rm -rf "$work/$name"
  mkdir -p "$work/$name"
  cp -r "$root/rtl/." "$work/$name/"
  sed -i "s/$original/$replacement/" "$work/$name/$file"
  if cmp -s "$root/rtl/$file" "$work/$name/$file"; then
    echo "mutants: $name did not apply"
    missed=$((missed + 1))
    continue
  fi
  # Count a fault as caught only when its testbench ran and reported the failure
  make -s "$target" RTL="$work/$name" BUILD="$work/$name.build" > "$work/$name.log" 2>&1
  if grep -q "^FAIL tb_" "$work/$name.log"; then
    echo "mutants: $name caught: $(grep -m1 -E '^(ERROR|FAIL)' "$work/$name.log")"
    caught=$((caught + 1))
  else
    echo "mutants: $name NOT caught"
    missed=$((missed + 1))
  fi
done

echo "$caught passed, $missed failed"
[ "$missed" -eq 0 ]
