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

# Release 1.0's flow rebuilds its layout, on which the release 1.1 ECO is
# made; the checks of function and the RTL proofs run on release 1.1, in the
# patched tree.
tree=build/eco1
step tree       make eco1-tree
step model      bash -c "cd $tree && python3 model/test_model.py"
step function   make function
step flow-check make flow-check
step equiv      make equiv-place
step early      make early-place
step eco        make eco1-placed
step mutants    make -C $tree ECO_TREE= mutant-trace
step gate-hold  make -C $tree ECO_TREE= check-gate-hold check-gate-hold-bad
step taps       make -C $tree ECO_TREE= check-window-taps check-window-taps-bad
step delay      make -C $tree ECO_TREE= check-delay-writes

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
