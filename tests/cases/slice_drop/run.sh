#!/usr/bin/env bash
# ============================================================================
# run.sh : slice_drop.py passes a light slice and fails a heavy one
# ============================================================================
# One small grid (make_case.py) with 1 mW and with 200 mW on its slice. The
# light case must pass and the heavy one must fail on the slice's spread
# drop, both against the top's limit of 2%.
set -euo pipefail
cd "$(dirname "$0")/../../.."

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

python3 tests/cases/slice_drop/make_case.py "$work/light" 1
python3 tests/cases/slice_drop/make_case.py "$work/heavy" 200

status=0
if ! python3 scripts/slice_drop.py "$work/light" VDD --size 54 27 --limit 2.0 > "$work/light.log" 2>&1; then
  cat "$work/light.log"
  echo "slice_drop case: the light slice failed"
  status=1
fi
if python3 scripts/slice_drop.py "$work/heavy" VDD --size 54 27 --limit 2.0 > "$work/heavy.log" 2>&1; then
  cat "$work/heavy.log"
  echo "slice_drop case: the heavy slice passed"
  status=1
elif ! grep -q "^slice_drop: VDD u_slice0: .*current spread along the pins" "$work/heavy.log"; then
  cat "$work/heavy.log"
  echo "slice_drop case: the heavy slice failed before its drop was solved"
  status=1
fi
cat "$work/light.log" "$work/heavy.log" | grep -E "u_slice0: sign-off|PASS|FAIL"
[ $status = 0 ] && echo "slice_drop case: PASS" || echo "slice_drop case: FAIL"
exit $status
