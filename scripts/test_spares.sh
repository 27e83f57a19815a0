#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
cases=tests/cases/spares
lef=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}/lef
passed=0
failed=0

run_check() {
  python3 scripts/check_spares.py --level test --def "$cases/$1" --settings "$cases/settings.tcl" --lef "$lef"
}

# A good case passes every check.
expect_pass() {
  local output status
  output=$(run_check "$1" 2>&1)
  status=$?
  if [ $status -eq 0 ] && ! grep -q '^FAIL' <<< "$output" && [ "$(grep -c '^PASS' <<< "$output")" -eq 5 ]; then
    passed=$((passed + 1))
    echo "ok   $1 passes"
  else
    failed=$((failed + 1))
    echo "FAIL $1 should pass (exit $status)"
    echo "$output"
  fi
}

# A bad case fails its own check and no other.
expect_fail() {
  local output status
  output=$(run_check "$1" 2>&1)
  status=$?
  if [ $status -eq 1 ] && [ "$(grep '^FAIL' <<< "$output")" = "$(grep "^FAIL test $2:" <<< "$output")" ] \
      && grep -q "^FAIL test $2:" <<< "$output"; then
    passed=$((passed + 1))
    echo "ok   $1 fails $2: $(grep "^FAIL test $2:" <<< "$output" | cut -d: -f2- | cut -c1-110)"
  else
    failed=$((failed + 1))
    echo "FAIL $1 should fail $2 alone (exit $status)"
    echo "$output"
  fi
}

expect_pass good.def
expect_fail far_cell.def reach
expect_fail missing_kind.def reach
expect_fail open_input.def ties
expect_fail clock_on_net.def ties

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
