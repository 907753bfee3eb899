#!/usr/bin/env bash
# Landing checks

set -u
cd "$(dirname "$0")/.."

steps=(
  "model-check"
  "eco-unit"
  "signoff-function"
  "place"
  "scan_shift"
  "xprop"
  "equiv"
  "early"
  "check_floorplan"
  "stall_slack"
  "crossing_slack"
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
