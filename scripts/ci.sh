#!/usr/bin/env bash
# Landing checks

set -u
cd "$(dirname "$0")/.."

# Release 1.4 steps, one after the other
steps=(
  "model-check"
  "eco-unit"
  "r20-unit"
  "signoff-function FUNCTION_CHECKS=lock,design,bench,coverage"
)

# Earlier releases' layouts, beside them
# Each rebuild has a build folder of its own and the thread count of its
# recorded checksum. Release 1.3's final layout is the start of release
# 1.4's ECO stage, whose quick checks run on it in the same folder.
checksums=("check-1.0" "check-1.2" "check-2.0" "check-1.3")
eco_checks=("r14-eco" "r14-report_clocks" "r14-spares" "r14-check_floorplan_final" "r14-scan_shift" "r14-faulty_chain")
build=${BUILD:-build}
mkdir -p "$build/ci"
declare -A pids
for check in "${checksums[@]}"; do
  echo "=== $check: started beside the other steps"
  if [ "$check" = "check-1.3" ]; then
    (
      status=0
      make --no-print-directory "$check" BUILD="$build/ci/$check" || exit 1
      for step in "${eco_checks[@]}"; do
        echo "=== $step"
        make --no-print-directory "$step" BUILD="$build/ci/$check" || status=1
      done
      exit $status
    ) > "$build/ci/$check.log" 2>&1 &
  else
    make --no-print-directory "$check" BUILD="$build/ci/$check" > "$build/ci/$check.log" 2>&1 &
  fi
  pids[$check]=$!
done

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
  grep -h "^PASS\|^FAIL\|^===" "$build/ci/$check.log"
  echo "=== $check: $result"
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
