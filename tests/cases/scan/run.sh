#!/usr/bin/env bash
# ============================================================================
# run.sh : the scan test must fail on a broken slice chain
# ============================================================================
set -uo pipefail
caller=$(pwd)
cd "$(dirname "$0")/../../.."

build=${BUILD_DIR:-$(pwd)/build/cases/scan}
case "$build" in
  /*) ;;
  *) build=$caller/$build ;;
esac
chain=3
position=100
rm -rf "$build/good" "$build/bad"
mkdir -p "$build"

# Good netlist, for its chain table
if ! bash tests/scan/run.sh --level slice --build "$build/good" "$@" > "$build/good.log" 2>&1; then
  tail -5 "$build/good.log"
  echo "scan case: the good netlist does not pass, so nothing is shown by the broken copy"
  echo "0 passed, 1 failed"
  exit 1
fi
netlist=$(sed -n 's/^scan: netlist //p' "$build/good.log" | head -1)

# Broken copy
if ! python3 tests/cases/scan/break_chain.py --netlist "$netlist" --report "$build/good/chains.json" \
     --chain $chain --position $position --out "$build/broken.v" > "$build/break.log" 2>&1; then
  cat "$build/break.log"
  echo "0 passed, 1 failed"
  exit 1
fi
cat "$build/break.log"
before=$(python3 -c 'import json, sys
print(json.load(open(sys.argv[1]))["chains"][int(sys.argv[2])]["flop_names"][int(sys.argv[3]) - 2])' \
  "$build/good/chains.json" $chain $position)

# The broken copy is traced, then shifted with the good chain table
bash tests/scan/run.sh --level slice --slice-netlist "$build/broken.v" --expect "$build/good/chains.plusargs" \
  --build "$build/bad" > "$build/bad.log" 2>&1
status=$?

passed=0
failed=0
check() {
  if [ "$1" = yes ]; then
    passed=$((passed + 1))
  else
    echo "not reported: $2"
    failed=$((failed + 1))
  fi
}
check "$([ "$status" -ne 0 ] && echo yes)" "nonzero exit"
check "$(tail -1 "$build/bad.log" | grep -qx "SCAN FAIL" && echo yes)" "SCAN FAIL as the last line"
check "$(grep -qF "chain from scan_in[$chain] breaks after $before" "$build/bad.log" && echo yes)" \
  "chain from scan_in[$chain] breaks after $before"
check "$(grep -qE "^$chain +flops .* FAIL \(no length fits\)" "$build/bad.log" && echo yes)" \
  "chain $chain fails the shift with no length that fits"
check "$([ "$(grep -cE '^[0-9]+ +flops .* PASS$' "$build/bad.log")" -eq 7 ] && echo yes)" \
  "the seven other chains shift"
[ "$failed" -eq 0 ] || cat "$build/bad.log"
grep -E "breaks|FAIL" "$build/bad.log"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
