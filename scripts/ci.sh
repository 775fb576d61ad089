#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "--- $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# FUNCTION
# The slice is tested where it stands, by the top's bench, so both levels run the same bench. Coverage runs
# from RTL freeze on.
step "slice lock, design, bench, coverage, mutants" signoff run signoff/crb_slice.toml -j 8 --only lock,design,bench,coverage,mutants --out build/ci/crb_slice_function
step "top lock, design, bench, coverage, mutants" signoff run signoff/crb_top.toml -j 8 --only lock,design,bench,coverage,mutants --out build/ci/crb_top_function
step "unit benches" make unit-bench
step "timeout folds" make timeout-fold
step "ports in reset" make reset-ports
step "read scheduler round robin" make survivors

# SLICE FLOW TO GLOBAL PLACEMENT
step "slice flow and constraint checks" make ci-flow
step "slice equivalence" make equiv-slice
step "slice floorplan and scan targets" make check-floorplan-slice

# CONSTRAINTS BEFORE ROUTING
step "slice early" signoff run signoff/crb_slice.toml --early build/crb_slice/3_place.def --out build/ci/crb_slice_early
step "slice views and top synthesis" make views-slice synth-top
step "top placement and floorplan targets" make check-floorplan-top
step "top early" signoff run signoff/crb_top.toml --early build/crb_top/3_place.def --out build/ci/crb_top_early

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
