#!/usr/bin/env bash
# Landing checks

set -u
cd "$(dirname "$0")/.."

# Source and bench steps, one after the other
steps=(
  "model-check"
  "eco-unit"
  "r20-unit"
  "signoff-function FUNCTION_CHECKS=lock,design,bench,coverage"
)

# Release 1.4.1's layout, beside them
# The rebuild has a build folder of its own and the thread count of its
# recorded checksum. The quick checks then run on it in the same folder.
layout_checks=("r141-check_floorplan" "r141-faulty_floorplan" "r141-faulty_constraints" "r141-early" "r141-equiv"
  "r141-report_clocks" "r141-spares" "r141-check_floorplan_final" "r141-scan_shift")
build=${BUILD:-build}
layout_build="$build/ci/layout"
mkdir -p "$build/ci"
echo "=== check-1.4.1: started beside the other steps"
(
  status=0
  make --no-print-directory check-1.4.1 BUILD="$layout_build" || exit 1
  for step in "${layout_checks[@]}"; do
    echo "=== $step"
    make --no-print-directory "$step" BUILD="$layout_build" || { echo "=== $step: FAIL"; status=1; }
  done
  exit $status
) > "$build/ci/layout.log" 2>&1 &
layout_pid=$!

passed=0
failed=0
for step in "${steps[@]}"; do
  echo "=== $step"
  start=$(date +%s)
  if make --no-print-directory $step; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  echo "=== $step: $result in $(( $(date +%s) - start )) s"
done

# Collect the layout
if wait $layout_pid; then
  result=PASS
  passed=$((passed + 1))
else
  result=FAIL
  failed=$((failed + 1))
  tail -20 "$build/ci/layout.log"
fi
grep -h "^PASS\|^FAIL\|^===\|SRAM clock pins\|^SCAN SHIFT\|Verdict:" "$build/ci/layout.log" | grep -v "port_buffers\|port_distance\|pin_capacitance"
echo "=== check-1.4.1 and the layout checks: $result"

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
