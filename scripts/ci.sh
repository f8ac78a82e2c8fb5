#!/usr/bin/env bash
set -uo pipefail

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

step function make --no-print-directory function
step synth make --no-print-directory synth
step place make --no-print-directory place
step equiv make --no-print-directory equiv-placed
step check-floorplan make --no-print-directory check-floorplan
step early make --no-print-directory early
step own-checks make --no-print-directory own-checks
step eco-bench make --no-print-directory eco-bench
step metal-bench make --no-print-directory metal-bench
step 1g2-place make --no-print-directory 1g2-place
step 1g2-equiv make --no-print-directory 1g2-equiv
step 1g2-check-floorplan make --no-print-directory 1g2-check-floorplan
step 1g2-early make --no-print-directory 1g2-early
step compact-place make --no-print-directory compact-place
step compact-equiv make --no-print-directory compact-equiv
step compact-check-floorplan make --no-print-directory compact-check-floorplan
step compact-early make --no-print-directory compact-early
step lp-function make --no-print-directory lp-function
step lp-clock-activity make --no-print-directory lp-clock-activity
step lp-port-trace make --no-print-directory lp-port-trace
step lp-review-tests make --no-print-directory lp-review-tests
step lp-place make --no-print-directory lp-place
step lp-equiv make --no-print-directory lp-equiv
step lp-check-floorplan make --no-print-directory lp-check-floorplan
step lp-early make --no-print-directory lp-early

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
test "$failed" -eq 0
