#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
cases=tests/cases/floorplan
passed=0
failed=0

run_check() {
  python3 scripts/check_floorplan.py --level test --def "$cases/$1" --settings "$cases/$2" --lef "$cases/cells.lef"
}

# A good case passes every check.
expect_pass() {
  local output status
  output=$(run_check "$1" "$2" 2>&1)
  status=$?
  if [ $status -eq 0 ] && ! grep -q '^FAIL' <<< "$output"; then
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
  output=$(run_check "$1" "$2" 2>&1)
  status=$?
  if [ $status -eq 1 ] && [ "$(grep '^FAIL' <<< "$output")" = "$(grep "^FAIL test $3:" <<< "$output")" ] \
      && grep -q "^FAIL test $3:" <<< "$output"; then
    passed=$((passed + 1))
    echo "ok   $1 fails $3"
  else
    failed=$((failed + 1))
    echo "FAIL $1 should fail $3 alone (exit $status)"
    echo "$output"
  fi
}

expect_pass partition_good.def partition.tcl
# A spare island's flop stays off the chains, and islands are left out of the utilization.
expect_pass partition_spares.def partition.tcl
# A spare flop spliced into a chain in metal joins it, on the chain's clock only.
expect_pass partition_spare_spliced.def partition.tcl
expect_fail partition_bad_spare_clock.def partition.tcl chains
expect_fail partition_bad_utilization.def partition.tcl utilization
expect_fail partition_bad_slvt.def partition.tcl slvt
expect_fail partition_bad_pins.def partition.tcl pins
expect_fail partition_bad_macros.def partition.tcl macros
expect_fail partition_bad_bands.def partition.tcl bands
expect_fail partition_bad_chain_clocks.def partition.tcl chains
expect_fail partition_bad_chain_end.def partition.tcl chains
expect_pass top_good.def top.tcl
expect_fail top_bad_channels.def top.tcl channels

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
