#!/bin/bash
# ============================================================================
# run.sh : message to slice port latency, limit 8 cycles
# ============================================================================
set -u
cd "$(dirname "$0")/../.."
build=${BUILD_DIR:-build/latency}
limit=8
mkdir -p "$build"

# rtl and the bench models it reuses
files="rtl/irqd_pkg.sv rtl/irqd_slice_pkg.sv rtl/lib/*.sv rtl/mem/*.sv rtl/top/irqd_top_pkg.sv
  $(ls rtl/slice/*.sv) $(ls rtl/top/*.sv | grep -v irqd_top_pkg) models/sram/*.v tb/cells/*.v
  tb/top/irqd_tb_pkg.sv tb/top/irqd_tb_ahb_master.sv tb/top/irqd_tb_message_source.sv
  tb/top/irqd_tb_cluster.sv tests/latency/irqd_latency_tb.sv"

if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 \
     --top-module irqd_latency_tb --Mdir "$build/obj" -o latency $files > "$build/build.log" 2>&1; then
  grep -m1 "%Error" "$build/build.log"
  echo "latency: build failed, see $build/build.log"
  exit 1
fi

"$build/obj/latency" > "$build/run.log" 2>&1
grep -E "^sample|FIGURE|ERROR" "$build/run.log"

figure=$(grep -oP "^FIGURE message_to_slice_cycles \K[0-9]+" "$build/run.log")
if [ -z "$figure" ]; then
  echo "latency: not measured"
  exit 1
fi
if [ "$figure" -gt "$limit" ]; then
  echo "latency: $figure cycles, over the limit of $limit"
  exit 1
fi
echo "latency: $figure cycles, limit $limit"
