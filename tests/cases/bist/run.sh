#!/usr/bin/env bash
# ============================================================================
# run.sh : the BIST test must fail on wrong expectations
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

fault_file=tests/cases/bist/faults.txt
options=()
while [ $# -gt 0 ]; do
  case "$1" in
    --faults) fault_file=$2; shift 2 ;;
    *) options+=("$1"); shift ;;
  esac
done
case "$fault_file" in
  /*) ;;
  *) [ -f "$fault_file" ] || fault_file=$caller/$fault_file ;;
esac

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

# ----------------------------------------------------------------------------
# Wrong address
# ----------------------------------------------------------------------------
# Every fault of the list is armed, and macro 7 is expected one word above
# the address of its fault.
wrong=7
address=$(awk -v index_wanted=$wrong '$1 == index_wanted { print $2 }' "$fault_file" 2>/dev/null)
if [ -z "$address" ]; then
  check no "macro $wrong in $fault_file"
else
  expect=$(awk -v index_wanted=$wrong '!/^#/ && NF >= 4 {
             printf "%s%s:%s", sep, $1, ($1 == index_wanted ? $2 + 1 : $2); sep = "," }' "$fault_file")
  faults=$(grep -cvE '^[[:space:]]*(#|$)' "$fault_file")
  log=$build/address.log
  bash tests/bist/run.sh --faults "$fault_file" --expect "$expect" --start register --build "$build/address" \
    "${options[@]}" > "$log" 2>&1
  status=$?

  row="^ +$wrong +u_slice1\.u_pending +1 +1 +$address +1 +$address +fail $((address + 1)) +FAIL$"
  check "$([ "$status" -ne 0 ] && echo yes)" "wrong address: nonzero exit"
  check "$(tail -1 "$log" | grep -qx "BIST FAIL" && echo yes)" "wrong address: BIST FAIL as the last line"
  check "$([ "$(grep -c "^fault armed" "$log")" -eq "$faults" ] && echo yes)" "wrong address: $faults faults armed"
  check "$(grep -qE "$row" "$log" && echo yes)" \
    "wrong address: macro $wrong reads $address in BIST_RESULT and on the port, against $((address + 1))"
  check "$([ "$(grep -cE '^ +[0-9]+ +u_[a-z0-9_.]+ +1 +1 +[0-9]+ +1 +[0-9]+ +fail [0-9]+ +PASS$' "$log")" \
    -eq $((faults - 1)) ] && echo yes)" "wrong address: the other $((faults - 1)) macros as expected"
  check "$(grep -qx "BIST FAIL: 1 mismatches" "$log" && echo yes)" "wrong address: exactly one mismatch"
fi

# ----------------------------------------------------------------------------
# Unexpected fault
# ----------------------------------------------------------------------------
# Stuck-at-0 bit 100 at address 37 of u_slice2.u_summary, while every macro
# is expected to pass
log=$build/unexpected.log
bash tests/bist/run.sh --fault 13:37:100:0 --expect none --build "$build/unexpected" "${options[@]}" \
  > "$log" 2>&1
status=$?

check "$([ "$status" -ne 0 ] && echo yes)" "unexpected fault: nonzero exit"
check "$(tail -1 "$log" | grep -qx "BIST FAIL" && echo yes)" "unexpected fault: BIST FAIL as the last line"
check "$([ "$(grep -c "^fault armed" "$log")" -eq 1 ] && echo yes)" "unexpected fault: the fault armed once"
check "$(grep -qE '^ +13 +u_slice2\.u_summary +1 +1 +37 +1 +37 +pass +FAIL$' "$log" && echo yes)" \
  "unexpected fault: macro 13 fails at address 37 in BIST_RESULT and on the port"
check "$([ "$(grep -cE '^ +[0-9]+ +u_.* +1 +0 +0 +0 +0 +pass +PASS$' "$log")" -eq 18 ] && echo yes)" \
  "unexpected fault: the 18 other macros pass"
check "$(grep -qx "STATUS bist_fail reads 1" "$log" && echo yes)" "unexpected fault: STATUS bist_fail set"

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
if [ "$failed" -ne 0 ]; then
  cat "$build/address.log" "$build/unexpected.log" 2>/dev/null
fi
grep -hE "FAIL" "$build/address.log" "$build/unexpected.log" 2>/dev/null
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
