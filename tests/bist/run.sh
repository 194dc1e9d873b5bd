#!/bin/bash
# ============================================================================
# run.sh : full BIST run of irqd on RTL or netlists
# ============================================================================
set -u
caller=$(pwd)
cd "$(dirname "$0")/../.."
root=$(pwd)

top_netlist=""
top_odb=""
slice_netlist=""
slice_odb=""
slice_rtl=0
final=0
faults=()
fault_file=""
expect=""
start=port
idle=0
sim=verilator
build=${BUILD_DIR:-}
reuse=""
limit=1800
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
jobs=${JOBS:-2}

while [ $# -gt 0 ]; do
  case "$1" in
    --top-netlist)   top_netlist=$2; shift 2 ;;
    --top-odb)       top_odb=$2; shift 2 ;;
    --slice-netlist) slice_netlist=$2; shift 2 ;;
    --slice-odb)     slice_odb=$2; shift 2 ;;
    --slice-rtl)     slice_rtl=1; shift ;;
    --final)         final=1; shift ;;
    --fault)         faults+=("$2"); shift 2 ;;
    --faults)        fault_file=$2; shift 2 ;;
    --expect)        expect=$2; shift 2 ;;
    --start)         start=$2; shift 2 ;;
    --idle)          idle=$2; shift 2 ;;
    --sim)           sim=$2; shift 2 ;;
    --build)         build=$2; shift 2 ;;
    --reuse)         reuse=$2; shift 2 ;;
    --time-limit)    limit=$2; shift 2 ;;
    *) echo "bist: unknown option $1"; echo "BIST FAIL"; exit 2 ;;
  esac
done

# Paths on the command line count from where the script was started
absolute() {
  case "$1" in
    /*|"") echo "$1" ;;
    *) echo "$caller/$1" ;;
  esac
}
top_netlist=$(absolute "$top_netlist")
top_odb=$(absolute "$top_odb")
slice_netlist=$(absolute "$slice_netlist")
slice_odb=$(absolute "$slice_odb")
build=$(absolute "$build")
fault_file=$(absolute "$fault_file")
[ -n "$build" ] || build=$root/build/bist
reuse=$(absolute "$reuse")

fail() {
  echo "bist: $1"
  echo "BIST FAIL"
  exit 1
}

mkdir -p "$build"
build=$(cd "$build" && pwd)

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# from_odb NAME ODB writes the Verilog of a database into the build folder
from_odb() {
  local written=$build/$1.$(basename "$2" .odb).v
  [ -f "$2" ] || fail "no database $2"
  rm -f "$written"
  if ! NETLIST_ODB=$2 NETLIST_VERILOG=$written timeout 600 openroad -no_init -no_splash -threads 1 \
       -exit tests/scan/write_netlist.tcl > "$build/$1.write.log" 2>&1 || [ ! -s "$written" ]; then
    fail "could not write the netlist of $2, see $build/$1.write.log"
  fi
  echo "$written"
}

# final NAME RESULTS gives the routed netlist, or its database to write from
final() {
  if [ -f "$2/6_final.v" ]; then
    echo "$2/6_final.v"
  else
    from_odb "$1" "$2/6_final.odb"
  fi
}

if [ "$final" -eq 1 ]; then
  if [ -z "$top_netlist$top_odb" ]; then
    top_netlist=$(final irqd build/irqd/orfs/results/asap7/irqd/base) || { echo "$top_netlist"; exit 1; }
  fi
  if [ -z "$slice_netlist$slice_odb" ] && [ "$slice_rtl" -eq 0 ]; then
    slice_netlist=$(final irqd_slice build/irqd_slice/orfs/results/asap7/irqd_slice/base) \
      || { echo "$slice_netlist"; exit 1; }
  fi
fi
[ -n "$top_odb" ] && { top_netlist=$(from_odb irqd "$top_odb") || { echo "$top_netlist"; exit 1; }; }
[ -n "$slice_odb" ] && { slice_netlist=$(from_odb irqd_slice "$slice_odb") || { echo "$slice_netlist"; exit 1; }; }
for file in $top_netlist $slice_netlist; do
  [ -f "$file" ] || fail "no netlist $file"
done
if [ -n "$slice_netlist" ] && [ -z "$top_netlist" ]; then
  fail "a slice netlist needs the top's netlist"
fi
if [ -n "$top_netlist" ] && [ -z "$slice_netlist" ] && [ "$slice_rtl" -eq 0 ]; then
  fail "give --slice-netlist, --slice-odb or --slice-rtl with the top's netlist"
fi

slice_sources="rtl/irqd_pkg.sv rtl/irqd_slice_pkg.sv rtl/lib/irqd_clock_gate.sv rtl/mem/irqd_sram_pending.sv
  rtl/mem/irqd_sram_mirror.sv rtl/mem/irqd_sram_summary.sv rtl/mem/irqd_sram_private.sv rtl/slice/*.sv"
if [ -z "$top_netlist" ]; then
  design="RTL"
  sources="rtl/irqd_pkg.sv rtl/irqd_slice_pkg.sv rtl/top/irqd_top_pkg.sv rtl/lib/*.sv rtl/mem/*.sv
    $(ls rtl/slice/*.sv) $(ls rtl/top/*.sv | grep -v irqd_top_pkg) tb/cells/ICGx1_ASAP7_75t_R.v"
else
  if [ -n "$slice_netlist" ]; then
    design="netlists $top_netlist and $slice_netlist"
    slice_part=$slice_netlist
  else
    design="netlist $top_netlist with the slice RTL"
    slice_part=$slice_sources
  fi
  python3 tests/scan/cell_models.py --platform "$platform" --clock-gate tb/cells/ICGx1_ASAP7_75t_R.v \
    --netlist $top_netlist $slice_netlist --cells ICGx1_ASAP7_75t_R \
    --known fakeram7_128x64 fakeram7_2048x39 fakeram7_256x32 fakeram7_64x256 fakeram_256x128 irqd_slice \
    --out "$build/cells.v" || fail "no cell models"
  sources="$top_netlist $slice_part $build/cells.v"
fi
echo "bist: design $design"

# ----------------------------------------------------------------------------
# SRAM models and faults
# ----------------------------------------------------------------------------
python3 tests/bist/fault_models.py --models models/sram/*.v --out "$build/models" || fail "no SRAM models"

plusargs="+start=$start +idle=$idle"
if [ -n "$fault_file" ]; then
  [ -f "$fault_file" ] || fail "no fault list $fault_file"
  while read -r index address bit value rest; do
    case "$index" in ""|\#*) continue ;; esac
    faults+=("$index:$address:$bit:$value")
  done < "$fault_file"
fi

# Depth and width of each macro kind, in the order of the index within a slice
macros=(u_pending u_mirror u_summary u_private)
slice_depths=(256 64 64 128)
slice_widths=(128 256 256 64)
instances=()
expected=()
declare -A used
for spec in "${faults[@]}"; do
  IFS=: read -r index address bit value <<< "$spec"
  for field in "$index" "$address" "$bit" "$value"; do
    [[ "$field" =~ ^[0-9]+$ ]] || fail "fault $spec is not INDEX:ADDRESS:BIT:VALUE"
  done
  case "$index" in
    0|1) instance=u_msi_table$index.u_macro; depth=256; width=32 ;;
    2)   instance=u_config.u_macro; depth=2048; width=39 ;;
    *)
      [ "$index" -le 18 ] || fail "macro index $index out of range"
      kind=$(( (index - 3) % 4 ))
      instance=u_slice$(( (index - 3) / 4 )).${macros[$kind]}.u_macro
      depth=${slice_depths[$kind]}
      width=${slice_widths[$kind]} ;;
  esac
  [ -z "${used[$index]:-}" ] || fail "two faults in macro $index"
  used[$index]=1
  [ "$address" -lt "$depth" ] && [ "$bit" -lt "$width" ] && [ "$value" -le 1 ] \
    || fail "fault $spec lies outside $instance ($depth x $width)"
  plusargs="$plusargs +fault$index=$address:$bit:$value:dut.$instance"
  instances+=("dut.$instance address $address bit $bit stuck at $value")
  expected+=("$index:$address")
  echo "bist: macro $index ($instance), address $address, bit $bit stuck at $value"
done

# --expect replaces the expectation drawn from the faults. It takes a list of
# INDEX:ADDRESS, or none to hold every macro to a pass.
case "$expect" in
  "") ;;
  none) expected=() ;;
  *) IFS=, read -r -a expected <<< "$expect" ;;
esac
for item in "${expected[@]}"; do
  [[ "$item" =~ ^[0-9]+:[0-9]+$ ]] || fail "--expect takes INDEX:ADDRESS[,INDEX:ADDRESS...] or none"
  [ "${item%%:*}" -le 18 ] || fail "macro index ${item%%:*} out of range"
  plusargs="$plusargs +expect${item%%:*}=${item##*:}"
done
[ "${#expected[@]}" -gt 0 ] && echo "bist: expected to fail: ${expected[*]}"

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------
sources="$sources $build/models/*.v tests/bist/irqd_bist_tb.sv"

# The fault copies are armed by plusargs, so a clean and a faulty run of one
# design share a simulator. --reuse takes it from another build folder when
# the checksums of every source match, and builds anew otherwise.
stamp=$({ echo "$sim"; md5sum $sources | cut -d' ' -f1; } | md5sum | cut -d' ' -f1)
rm -f "$build/build.stamp"
if [ -n "$reuse" ] && [ "$(cat "$reuse/build.stamp" 2>/dev/null)" = "$stamp" ]; then
  echo "bist: simulator of $reuse, built from the same sources"
  if [ "$sim" = verilator ]; then
    command="$reuse/obj/bist"
  else
    command="vvp -n $reuse/bist.vvp"
  fi
elif [ "$sim" = verilator ]; then
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j "$jobs" \
       --top-module irqd_bist_tb --Mdir "$build/obj" -o bist $sources > "$build/build.log" 2>&1; then
    grep -m5 "%Error" "$build/build.log"
    fail "build failed, see $build/build.log"
  fi
  command="$build/obj/bist"
  echo "$stamp" > "$build/build.stamp"
elif [ "$sim" = icarus ]; then
  if ! iverilog -g2012 -o "$build/bist.vvp" -s irqd_bist_tb $sources > "$build/build.log" 2>&1; then
    grep -m5 -i error "$build/build.log"
    fail "build failed, see $build/build.log"
  fi
  command="vvp -n $build/bist.vvp"
  echo "$stamp" > "$build/build.stamp"
else
  fail "simulator must be verilator or icarus"
fi

timeout "$limit" $command $plusargs > "$build/run.log" 2>&1
status=$?
grep -vE '^(- |\$finish|VCD|.*: \$finish called)' "$build/run.log" | grep -v "^$" | grep -v "BIST PASS"
[ "$status" -eq 124 ] && fail "simulation stopped after $limit s"

armed=$(grep -c "^fault armed" "$build/run.log")
[ "$armed" -eq "${#faults[@]}" ] || fail "$armed faults armed, ${#faults[@]} given"
for line in "${instances[@]}"; do
  grep -qF "$line" "$build/run.log" || fail "fault not armed: $line"
done
if [ "$status" -ne 0 ] || grep -q "^BIST FAIL" "$build/run.log" || ! grep -q "^BIST PASS$" "$build/run.log"; then
  fail "see $build/run.log"
fi
echo "BIST PASS"

# ----------------------------------------------------------------------------
# Test notes
# ----------------------------------------------------------------------------
#   tests/bist/run.sh                                   RTL, clean run
#   tests/bist/run.sh --fault 13:37:100:0               u_slice2.u_summary,
#                                                       address 37, bit 100
#                                                       stuck at 0
#   tests/bist/run.sh --faults tests/cases/bist/faults.txt
#                                                       one stuck bit in each
#                                                       of the 19 macros
#   tests/bist/run.sh --top-netlist T.v --slice-netlist S.v
#   tests/bist/run.sh --top-netlist T.v --slice-rtl     slice from its RTL
#   tests/bist/run.sh --final                           6_final of both levels
#                                                       in build/
#   A netlist is written from its database when only --top-odb or
#   --slice-odb is given. --start register starts the run by BIST_CONTROL.
#   --idle N waits N main_clk cycles after init_done before the start.
#   --reuse DIR runs the simulator built in DIR when its sources match.
#
#   The SRAM models are copied into the build folder, each with one stuck bit
#   that the plusarg faultN arms in the instance of macro N. A faulty run
#   passes only when each faulty macro, and no other, reports a failure at
#   the address of its fault, in BIST_RESULT and on the test port alike.
#   --expect INDEX:ADDRESS,... replaces that expectation, and --expect none
#   holds every macro to a pass.
#   Seen to fail on bad input (tests/cases/bist/run.sh): the 19 faults with
#   macro 7 expected one word too high fail at macro 7 alone, and
#   --fault 13:37:100:0 --expect none fails at macro 13 and on STATUS
#   bist_fail. --time-limit 0.3 stops the run with "simulation stopped".
