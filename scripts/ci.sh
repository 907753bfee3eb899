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

# Released layouts, beside them
# Each rebuild has a build folder of its own and the thread count of its
# recorded checksum. The quick checks then run on it in the same folder.
build=${BUILD:-build}
mkdir -p "$build/ci"
layout_checks_141=("r141-check_floorplan" "r141-faulty_floorplan" "r141-faulty_constraints" "r141-early" "r141-equiv"
  "r141-report_clocks" "r141-spares" "r141-check_floorplan_final" "r141-scan_shift")
layout_checks_201=("r201-check_floorplan" "r201-faulty_floorplan" "r201-faulty_constraints" "r201-early" "r201-equiv"
  "r201-report_clocks" "r201-check_floorplan_final" "r201-scan_shift")
layout_releases=("1.4.1" "2.0.1")
layout_pids=()

check_layout() {
  local release=$1
  shift
  local layout_build="$build/ci/layout-$release"
  local status=0
  make --no-print-directory "check-$release" BUILD="$layout_build" || return 1
  for step in "$@"; do
    echo "=== $step"
    make --no-print-directory "$step" BUILD="$layout_build" || { echo "=== $step: FAIL"; status=1; }
  done
  return $status
}

echo "=== check-1.4.1 and check-2.0.1: started beside the other steps"
check_layout 1.4.1 "${layout_checks_141[@]}" > "$build/ci/layout-1.4.1.log" 2>&1 &
layout_pids+=($!)
check_layout 2.0.1 "${layout_checks_201[@]}" > "$build/ci/layout-2.0.1.log" 2>&1 &
layout_pids+=($!)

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

# Collect the layouts
for index in "${!layout_releases[@]}"; do
  release=${layout_releases[$index]}
  log="$build/ci/layout-$release.log"
  if wait "${layout_pids[$index]}"; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
    tail -20 "$log"
  fi
  grep -h "^PASS\|^FAIL\|^===\|SRAM clock pins\|^SCAN SHIFT\|Verdict:" "$log" | grep -v "port_buffers\|port_distance\|pin_capacitance"
  echo "=== check-$release and the layout checks: $result"
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
