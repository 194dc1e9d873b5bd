#!/usr/bin/env bash
# ============================================================================
# run.sh : the BIST test must fail on an unexpected faulty macro
# ============================================================================
set -uo pipefail
caller=$(pwd)
cd "$(dirname "$0")/../../.."

build=${BUILD_DIR:-$(pwd)/build/cases/bist}
case "$build" in
  /*) ;;
  *) build=$caller/$build ;;
esac
mkdir -p "$build"

# Stuck-at-0 bit 100 at address 37 of u_slice2.u_summary, while every macro
# is expected to pass
bash tests/bist/run.sh --fault 13:37:100:0 --expect none --build "$build" "$@" > "$build/case.log" 2>&1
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
check "$(tail -1 "$build/case.log" | grep -qx "BIST FAIL" && echo yes)" "BIST FAIL as the last line"
check "$([ "$(grep -c "^fault armed" "$build/case.log")" -eq 1 ] && echo yes)" "the fault armed once"
check "$(grep -qE '^ +13 +u_slice2\.u_summary +1 +1 +37 +1 +37 +pass +FAIL$' "$build/case.log" && echo yes)" \
  "macro 13 fails at address 37 in BIST_RESULT and on the port"
check "$([ "$(grep -cE '^ +[0-9]+ +u_.* +1 +0 +0 +0 +0 +pass +PASS$' "$build/case.log")" -eq 18 ] && echo yes)" \
  "the 18 other macros pass"
check "$(grep -qx "STATUS bist_fail reads 1" "$build/case.log" && echo yes)" "STATUS bist_fail set"
[ "$failed" -eq 0 ] || cat "$build/case.log"
grep -E "FAIL" "$build/case.log"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
