#!/usr/bin/env bash
# Landing checks

set -u
cd "$(dirname "$0")/.."

# Release 1.3 steps, one after the other
steps=(
  "model-check"
  "eco-unit"
  "r20-unit"
  "signoff-function"
  "r13-place"
  "r13-scan_shift"
  "r13-xprop"
  "r13-equiv"
  "r13-early"
  "r13-check_floorplan"
  "r13-faulty_floorplan"
  "r13-stall_slack"
  "r13-crossing_slack"
)

# Earlier releases' routed layouts, beside them
# Each rebuild has a build folder of its own and the thread count of its
# recorded checksum.
checksums=("check-1.0" "check-1.2" "check-2.0")
build=${BUILD:-build}
mkdir -p "$build/ci"
declare -A pids
for check in "${checksums[@]}"; do
  echo "=== $check: started beside the other steps"
  make --no-print-directory "$check" BUILD="$build/ci/$check" > "$build/ci/$check.log" 2>&1 &
  pids[$check]=$!
done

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

# Collect the rebuilds
for check in "${checksums[@]}"; do
  if wait "${pids[$check]}"; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
    tail -20 "$build/ci/$check.log"
  fi
  grep -h "^PASS\|^FAIL" "$build/ci/$check.log"
  echo "=== $check: $result"
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
