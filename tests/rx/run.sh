#!/bin/bash
# Build and run the receive-path unit testbenches
set -u
cd "$(dirname "$0")/../.."

build=${BUILD:-build/rx}
mkdir -p "$build"
rtl="rtl/common/lnic_pkg.sv rtl/engine/lnic_rx_toeplitz.sv rtl/engine/lnic_rx_engine.sv"
rtl="$rtl rtl/engine/lnic_cpl_writer.sv rtl/engine/lnic_event_writer.sv rtl/top/lnic_regs.sv"
benches="${*:-toeplitz_vectors rx_engine cpl_writer regs}"
status=0

for bench in $benches; do
  echo "== $bench"
  if [ "$bench" = toeplitz_vectors ]; then
    python3 tests/rx/check_toeplitz_vectors.py || status=1
    continue
  fi
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -O2 \
       -j 2 --Mdir "$build/$bench" --top-module "tb_$bench" -o tb \
       $rtl "tests/rx/tb_$bench.sv" > "$build/$bench.build.log" 2>&1; then
    echo "build of tb_$bench failed, see $build/$bench.build.log"
    status=1
    continue
  fi
  "$build/$bench/tb" | tee "$build/$bench.log"
  if [ "${PIPESTATUS[0]}" -ne 0 ] || ! grep -q "^[0-9]* passed, 0 failed" "$build/$bench.log"; then
    echo "tb_$bench failed"
    status=1
  fi
done

exit $status
