#!/usr/bin/env bash
# ============================================================================
# run.sh : check_floorplan.py must fail on a bad slice floorplan
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../../.."

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

openroad -python -no_init -no_splash -exit tests/cases/floorplan/make_bad.py "$work/bad.odb" > "$work/make.log" 2>&1

if python3 scripts/check_floorplan.py --level slice --odb "$work/bad.odb" \
     --config tests/cases/floorplan/bad.mk > "$work/check.log" 2>&1; then
  cat "$work/check.log"
  echo "check_floorplan.py passed a bad floorplan"
  exit 1
fi

passed=0
failed=0
for expected in "MISS  macro orientation      u_private.u_macro fakeram7_128x64 R90" \
                "MISS  pin sides              2 pins, 1 misplaced: cluster_tx_valid on north, wanted south" \
                "MISS  routing layers         MAX_ROUTING_LAYER M7" \
                "MISS  scan chain             scan_in[0] is missing or unconnected"; do
  if grep -qF "$expected" "$work/check.log"; then
    passed=$((passed + 1))
  else
    echo "not reported: $expected"
    failed=$((failed + 1))
  fi
done
[ "$failed" -eq 0 ] || cat "$work/check.log"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
