#!/bin/bash
# ============================================================================
# run.sh : four-state simulation of irqd, no unknown control output
# ============================================================================
set -u
cd "$(dirname "$0")/../.."
build=${BUILD_DIR:-build/xprop}
mkdir -p "$build"

files="rtl/irqd_pkg.sv rtl/irqd_slice_pkg.sv rtl/lib/*.sv rtl/mem/*.sv rtl/top/irqd_top_pkg.sv
  $(ls rtl/slice/*.sv) $(ls rtl/top/*.sv | grep -v irqd_top_pkg) models/sram/*.v tb/cells/*.v
  tests/xprop/irqd_xprop_tb.v"

if ! iverilog -g2012 -o "$build/xprop.vvp" -s irqd_xprop_tb $files > "$build/build.log" 2>&1; then
  head -5 "$build/build.log"
  echo "xprop: build failed, see $build/build.log"
  exit 1
fi

vvp -n "$build/xprop.vvp" > "$build/run.log" 2>&1
grep -E "^X at|^xprop" "$build/run.log"
grep -q "^xprop: no unknown control output" "$build/run.log"
