#!/usr/bin/env bash
# Landing checks

set -u
cd "$(dirname "$0")/.."

steps=(
  "model-check"
  "check-1.0"
  "check-1.2"
  "eco-unit"
  "r20-unit"
  "signoff-function"
  "r20-place"
  "r20-scan_shift"
  "r20-xprop"
  "r20-equiv"
  "r20-early"
  "r20-check_floorplan"
  "r20-faulty_floorplan"
  "r20-stall_slack"
  "r20-crossing_slack"
)

passed=0
failed=0
for step in "${steps[@]}"; do
  echo "=== $step"
  start=$(date +%s)
  if make --no-print-directory "$step"; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  echo "=== $step: $result in $(( $(date +%s) - start )) s"
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
