#!/usr/bin/env bash
# =============================================================================
# ci.sh
# Steps of continuous integration with a pass and fail count
# =============================================================================

set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: PASS ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

step model      python3 model/test_model.py
step function   make function
step flow-check make flow-check
step equiv      make equiv-place
step early      make early-place
step mutants    make mutant-trace
step gate-hold  make check-gate-hold check-gate-hold-bad
step taps       make check-window-taps check-window-taps-bad
step delay      make check-delay-writes

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
