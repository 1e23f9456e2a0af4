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

# Continuous integration checks the function and the RTL proofs on release
# 1.2's function, in its patched tree, and takes release 1.0 and the compact
# derivative from synthesis through placement with their floorplan checks,
# the proof of the placed netlist and the early sign-off. The releases that
# are rebuilt to GDS and checked by hash (1.0 to 1.3 and the grade), the
# routed layouts and the mutants run only in make signoff.
tree=build/eco2
step tree       make eco2-tree
step model      bash -c "cd $tree && python3 model/test_model.py"
step function   make function
step flow-check make flow-check
step compact    make compact-placed
step mutants    make -C $tree ECO_TREE= ECO2_TREE= mutant-trace
step gate-hold  make -C $tree ECO_TREE= ECO2_TREE= check-gate-hold check-gate-hold-bad
step taps       make -C $tree ECO_TREE= ECO2_TREE= check-window-taps check-window-taps-bad
step delay      make -C $tree ECO_TREE= ECO2_TREE= check-delay-writes

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
