#!/bin/bash
# ============================================================================
# run.sh : scan chain trace and shift simulation on netlists
# ============================================================================
set -u
caller=$(pwd)
cd "$(dirname "$0")/../.."
root=$(pwd)

level=slice
slice_netlist=""
slice_odb=""
top_netlist=""
top_odb=""
build=${BUILD_DIR:-}
sim=icarus
extra=200
seed=1
limit=1800
length_offset=0
expected=""
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
jobs=${JOBS:-2}

while [ $# -gt 0 ]; do
  case "$1" in
    --level)          level=$2; shift 2 ;;
    --slice-netlist)  slice_netlist=$2; shift 2 ;;
    --slice-odb)      slice_odb=$2; shift 2 ;;
    --top-netlist)    top_netlist=$2; shift 2 ;;
    --top-odb)        top_odb=$2; shift 2 ;;
    --build)          build=$2; shift 2 ;;
    --sim)            sim=$2; shift 2 ;;
    --extra)          extra=$2; shift 2 ;;
    --seed)           seed=$2; shift 2 ;;
    --time-limit)     limit=$2; shift 2 ;;
    --length-offset)  length_offset=$2; shift 2 ;;
    --expect)         expected=$2; shift 2 ;;
    *) echo "scan: unknown option $1"; echo "SCAN FAIL"; exit 2 ;;
  esac
done

# Paths on the command line count from where the script was started
absolute() {
  case "$1" in
    /*|"") echo "$1" ;;
    *) echo "$caller/$1" ;;
  esac
}
slice_netlist=$(absolute "$slice_netlist")
slice_odb=$(absolute "$slice_odb")
top_netlist=$(absolute "$top_netlist")
top_odb=$(absolute "$top_odb")
build=$(absolute "$build")
[ -n "$build" ] || build=$root/build/scan
expected=$(absolute "$expected")

fail() {
  echo "scan: $1"
  echo "SCAN FAIL"
  exit 1
}

case "$level" in
  slice|top) ;;
  *) fail "level must be slice or top" ;;
esac
case "$sim" in
  icarus|verilator) ;;
  *) fail "simulator must be icarus or verilator" ;;
esac

slice_results=build/irqd_slice/orfs/results/asap7/irqd_slice/base
top_results=build/irqd/orfs/results/asap7/irqd/base
mkdir -p "$build"
build=$(cd "$build" && pwd)

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# netlist NAME GIVEN_NETLIST GIVEN_ODB DEFAULT_RESULTS
netlist() {
  local name=$1 given=$2 odb=$3 results=$4
  if [ -n "$given" ]; then
    [ -f "$given" ] || fail "no netlist $given"
    echo "$given"
    return
  fi
  if [ -z "$odb" ]; then
    if [ -f "$results/6_final.v" ]; then
      echo "$results/6_final.v"
      return
    fi
    odb=$results/6_final.odb
  fi
  [ -f "$odb" ] || fail "no netlist or database for $name ($odb)"
  local written=$build/$name.$(basename "$odb" .odb).v
  rm -f "$written"
  if ! NETLIST_ODB=$odb NETLIST_VERILOG=$written timeout 600 openroad -no_init -no_splash -threads 1 \
       -exit tests/scan/write_netlist.tcl > "$build/$name.write.log" 2>&1 || [ ! -s "$written" ]; then
    fail "could not write the netlist of $odb, see $build/$name.write.log"
  fi
  echo "$written"
}

slice_v=$(netlist irqd_slice "$slice_netlist" "$slice_odb" "$slice_results") || { echo "$slice_v"; exit 1; }
netlists=$slice_v
if [ "$level" = top ]; then
  top_v=$(netlist irqd "$top_netlist" "$top_odb" "$top_results") || { echo "$top_v"; exit 1; }
  netlists="$slice_v $top_v"
fi
echo "scan: level $level"
for file in $netlists; do
  echo "scan: netlist $file"
done

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
srams="$root/models/sram/fakeram7_128x64.v $root/models/sram/fakeram7_2048x39.v $root/models/sram/fakeram7_256x32.v
  $root/models/sram/fakeram7_64x256.v $root/models/sram/fakeram_256x128.v"
python3 tests/scan/cell_models.py --platform "$platform" --clock-gate tb/cells/ICGx1_ASAP7_75t_R.v \
  --netlist $netlists --known fakeram7_128x64 fakeram7_2048x39 fakeram7_256x32 fakeram7_64x256 \
  fakeram_256x128 irqd_slice --out "$build/cells.v" || fail "no cell models"

# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------
rm -f "$build/chains.json" "$build/chains.plusargs" "$build/run.log"
if [ "$level" = slice ]; then
  python3 tests/scan/scan_chains.py --netlist "$slice_v" --top irqd_slice --models "$build/cells.v" $srams \
    --chains 8 --clock main_clk=0-7 --report "$build/chains.json" --plusargs "$build/chains.plusargs"
  traced=$?
  wrapper=tests/scan/scan_dut_slice.v
else
  python3 tests/scan/scan_chains.py --netlist "$top_v" --top irqd --block-netlist "$slice_v" \
    --models "$build/cells.v" $srams --in-format 'test_scan_in\[\d+\]' --out-format 'test_scan_out\[\d+\]' \
    --chains 40 --clock main_clk=0-38 --clock fabric_clk=39-39 \
    --async-port 'wired_irq*' --async-port 'main_rst_n' --async-port 'fabric_rst_n' \
    --report "$build/chains.json" --plusargs "$build/chains.plusargs"
  traced=$?
  wrapper=tests/scan/scan_dut_top.v
fi
table=$build/chains.plusargs
if [ -n "$expected" ]; then
  [ -s "$expected" ] || fail "no chain table $expected"
  table=$expected
  echo "scan: simulating against the chain table $expected"
elif [ "$traced" -ne 0 ]; then
  exit 1
fi
[ -s "$table" ] || fail "chain trace failed"

plusargs=$(awk -v offset="$length_offset" '{
  for (field = 1; field <= NF; field++) {
    if ($field ~ /^\+length/) { split($field, part, "="); $field = part[1] "=" part[2] + offset }
  }
  print }' "$table" | tr '\n' ' ')

# ----------------------------------------------------------------------------
# Shift simulation
# ----------------------------------------------------------------------------
sources="tests/scan/scan_shift_tb.sv $wrapper $netlists $build/cells.v $srams"
if [ "$sim" = icarus ]; then
  if ! iverilog -g2012 -o "$build/scan.vvp" -s scan_shift_tb $sources > "$build/build.log" 2>&1; then
    grep -m5 -i error "$build/build.log"
    fail "build failed, see $build/build.log"
  fi
  command="vvp -n $build/scan.vvp"
else
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j "$jobs" \
       --top-module scan_shift_tb --Mdir "$build/obj" -o scan $sources > "$build/build.log" 2>&1; then
    grep -m5 "%Error" "$build/build.log"
    fail "build failed, see $build/build.log"
  fi
  command="$build/obj/scan"
fi

timeout "$limit" $command $plusargs +extra=$extra +seed=$seed > "$build/run.log" 2>&1
status=$?
[ "$status" -eq 124 ] && fail "simulation stopped after $limit s"
grep -E "^chain|^SCAN FAIL" "$build/run.log" | python3 -c '
import json, os, sys
chains = {}
if os.path.exists(sys.argv[1]):
    chains = {chain["index"]: chain for chain in json.load(open(sys.argv[1]))["chains"]}
for line in sys.stdin:
    words = line.split()
    if words[0] == "chain":
        chain = chains.get(int(words[1]), {})
        words[1] = chain.get("in", words[1])
        if chain.get("segments"):
            words[1] += " (" + chain["segments"][0]["block"] + ")"
        print(f"{words[1]:<36} " + " ".join(words[2:]))
    else:
        print(line.rstrip())
' "$build/chains.json"

if [ "$status" -ne 0 ] || grep -q "^SCAN FAIL" "$build/run.log" || ! grep -q "^SCAN PASS$" "$build/run.log"; then
  fail "simulation failed or crashed, see $build/run.log"
fi
if [ "$traced" -ne 0 ]; then
  fail "chain trace failed"
fi
echo "SCAN PASS"

# ----------------------------------------------------------------------------
# Test notes
# ----------------------------------------------------------------------------
#   tests/scan/run.sh --level slice --slice-odb DIR/3_place.odb
#   tests/scan/run.sh --level top --slice-netlist S.v --top-netlist T.v
#   A netlist is written from its database when only the database is given,
#   without fill, tap and decap cells (tests/scan/write_netlist.tcl).
#   --sim verilator builds with Verilator instead of Icarus.
#
#   Seen to fail on bad input:
#   - one scan net cut in a copy of the slice netlist (the SI pin of the
#     100th flop of chain 3 tied to 1'b0, tests/cases/scan/run.sh): the
#     trace stops with "chain from scan_in[3] breaks", and the simulation
#     against the good netlist's chain table (--expect FILE) fails chain 3
#     with "no length fits";
#   - a wrong length (--length-offset 1): every chain fails with
#     "shifts as N flops";
#   - --time-limit 5: "simulation stopped after 5 s";
#   - scan_chains.py on the slice with --limit 600 (668 flops a chain),
#     --clock fabric_clk=0-7 or --chains 9: "over the limit of 600",
#     "is on ['main_clk'], not fabric_clk" and "8 chains found, 9
#     expected";
#   - a copy of the placed top in which the wired line synchronizer
#     u_line_sync.u_wired_sync.stage1[5] is made a scan flop and put in
#     chain 37, traced with the name rule off (--sync-name -): "is a
#     synchronizer first stage (D from asynchronous input wired_irq[5])".
#     On the good netlist the structural rule alone finds the 272 data
#     synchronizers' first stages, all plain.
