#!/usr/bin/env bash
# The mask comparison on the cases in tests/cases/masks: each bad case fails for its own reason and the
# metal-only case passes. The cases are first written again into OUT and must equal the committed ones.
set -u
cd "$(dirname "$0")/.."
cases=tests/cases/masks
out=${1:-build/masks_test}
python=${PYTHON_EXE:-/opt/eda/bin/python}
allow=M1,M2,M3,M4,V1,V2,V3
passed=0
failed=0

mkdir -p "$out"
if "$python" $cases/make_cases.py "$out/cases" > "$out/make_cases.log" 2>&1 \
    && for gds in reference allowed_change held_change unknown_layer truncated; do
      cmp -s "$cases/$gds.gds" "$out/cases/$gds.gds" || { echo "$gds.gds differs from what make_cases.py writes"; exit 1; }
    done; then
  passed=$((passed + 1))
  echo "ok   the committed cases are the ones that make_cases.py writes"
else
  failed=$((failed + 1))
  echo "FAIL the committed cases are not the ones that make_cases.py writes"
  cat "$out/make_cases.log"
fi

compare() {
  "$python" scripts/gds_masks.py --reference "$1" --revised "$2" --allow "$allow" --threads 2 --tile-um 1 \
    --level "$3" --report "$out/$3.rpt"
}

# A bad case exits 1 with the line that gives its reason.
expect_fail() {
  local name=$1 reference=$2 revised=$3 reason=$4 output status
  output=$(compare "$reference" "$revised" "$name" 2>&1)
  status=$?
  if [ $status -eq 1 ] && grep -q -- "$reason" <<< "$output"; then
    passed=$((passed + 1))
    echo "ok   $name fails: $(grep -m1 -- "$reason" <<< "$output" | cut -c1-120)"
  else
    failed=$((failed + 1))
    echo "FAIL $name should fail with '$reason' (exit $status)"
    echo "$output"
  fi
}

# A good case passes and remakes the masks given.
expect_pass() {
  local name=$1 reference=$2 revised=$3 masks=$4 output status
  output=$(compare "$reference" "$revised" "$name" 2>&1)
  status=$?
  if [ $status -eq 0 ] && grep -q "^masks remade: $masks$" <<< "$output" \
      && grep -q "^mask comparison of $name: PASS" <<< "$output"; then
    passed=$((passed + 1))
    echo "ok   $name passes, masks remade: $masks"
  else
    failed=$((failed + 1))
    echo "FAIL $name should pass with masks remade: $masks (exit $status)"
    echo "$output"
  fi
}

expect_fail missing $cases/reference.gds $cases/missing.gds "revised $cases/missing.gds does not exist"
expect_fail truncated $cases/reference.gds $cases/truncated.gds "revised $cases/truncated.gds cannot be read"
expect_fail unknown_layer $cases/reference.gds $cases/unknown_layer.gds "layer 123/7 of $cases/unknown_layer.gds is not in the kit's layer map"
expect_fail held_change $cases/reference.gds $cases/held_change.gds "changed outside the allowed masks: M5 (50/0 M5 drawing)$"
expect_pass same $cases/reference.gds $cases/reference.gds none
expect_pass allowed_change $cases/reference.gds $cases/allowed_change.gds "M2 V1"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
