#!/usr/bin/env bash
# ============================================================================
# run.sh : check_sram_views.py fails the kit's own Liberty
# ============================================================================
# The kit's file keeps its power groups, and a generated view with one
# timing value changed differs from the kit's timing. Both must fail, and
# the untouched view must pass.
set -euo pipefail
cd "$(dirname "$0")/../../.."

kit=${1:?kit Liberty folder}
name=fakeram7_128x64
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

python3 scripts/sram_views.py --kit "$kit" --out "$work/views" $name > /dev/null
mkdir -p "$work/edited"
sed '0,/"0.218, 0.218"/s//"0.200, 0.218"/' "$work/views/$name.lib" > "$work/edited/$name.lib"

status=0
if ! python3 scripts/check_sram_views.py --kit "$kit" --views "$work/views" $name > "$work/views.log"; then
  cat "$work/views.log"
  echo "sram_views case: the generated view failed"
  status=1
fi
if python3 scripts/check_sram_views.py --kit "$kit" --views "$kit" $name > "$work/kit.log"; then
  cat "$work/kit.log"
  echo "sram_views case: the kit's own file passed"
  status=1
elif ! grep -q "power kept: internal_power" "$work/kit.log"; then
  cat "$work/kit.log"
  echo "sram_views case: the kit's own file failed for another reason"
  status=1
fi
if python3 scripts/check_sram_views.py --kit "$kit" --views "$work/edited" $name > "$work/edited.log"; then
  cat "$work/edited.log"
  echo "sram_views case: the edited view passed"
  status=1
elif ! grep -q "differs from the kit's timing" "$work/edited.log"; then
  cat "$work/edited.log"
  echo "sram_views case: the edited view failed for another reason"
  status=1
fi
grep -h "FAIL $name\|power kept: internal_power\|differs from" "$work/kit.log" "$work/edited.log" | head -4
[ $status = 0 ] && echo "sram_views case: PASS" || echo "sram_views case: FAIL"
exit $status
