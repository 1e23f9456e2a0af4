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

# Release 1.0's flow rebuilds its layout, on which release 1.1, the release
# 1.2 metal-only ECO and the release 1.3 power recovery are made; the checks
# of function and the RTL proofs run on release 1.2's function, in its
# patched tree. The proof and early sign-off of a placed layout run on the
# 1.2 GHz grade, whose flow starts from synthesis, and no longer on release
# 1.0's, whose layout its hash check fixes.
tree=build/eco2
step tree       make eco2-tree
step model      bash -c "cd $tree && python3 model/test_model.py"
step function   make function
step flow-check make flow-check
step eco        make eco3
step frozen     bash -c "cd build/eco3 && signoff run signoff/clarinet_srs_eco3.toml -j 4 --only frozen,equiv,crossings --out build/signoff_frozen"
step grade      make grade-placed
step mutants    make -C $tree ECO_TREE= ECO2_TREE= mutant-trace
step gate-hold  make -C $tree ECO_TREE= ECO2_TREE= check-gate-hold check-gate-hold-bad
step taps       make -C $tree ECO_TREE= ECO2_TREE= check-window-taps check-window-taps-bad
step delay      make -C $tree ECO_TREE= ECO2_TREE= check-delay-writes

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
