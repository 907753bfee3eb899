#!/usr/bin/env bash
# Landing checks

set -u
cd "$(dirname "$0")/.."

steps=(
  "model-check"
  "check-1.0"
  "eco-unit"
  "signoff-function"
  "r12-place"
  "r12-scan_shift"
  "r12-xprop"
  "r12-equiv"
  "r12-early"
  "r12-check_floorplan"
  "r12-stall_slack"
  "r12-crossing_slack"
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
