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

# LAYOUT
step "slice to GDS and views" make gds-slice views-slice
step "top to GDS" make gds-top

# SIGN-OFF COMMAND
# The slice first: the top's levels check reads the slice's own run. Each run writes its figures into
# runs/signoff.csv, which is committed with the run's record.
step "slice sign-off" signoff run signoff/crb_slice.toml -j 8 --record --out build/signoff/crb_slice
step "top sign-off" signoff run signoff/crb_top.toml -j 4 --record --out build/signoff/crb_top

# OWN CHECKS
step "four-state reset" make reset-x
step "memory clock gates" make memory-gate
step "timeout folds" make timeout-fold TIMEOUT_FOLD_CASES=+all
step "ports in reset" make reset-ports
step "read scheduler round robin" make survivors
step "same-edge register file reads" make same-edge
step "tag census" make tag-count
step "south pins" make check-pins
step "slice row and channels" make check-slice-row
step "slice utilization" make check-slice-utilization
step "SLVT share" make check-slvt
step "slice scan shift" make check-scan-slice
step "top scan shift" make check-scan-top
step "four-state reset, routed netlists" make check-reset-x-top
step "flat timing" make check-flat-timing
step "clock skew" make check-skew
step "clock skew against release 1.2" make check-skew-release

# CELL CENSUS
# Cells by unit and kind, the hold census of both levels, and the targets of the cell recovery.
step "cell census" make cell-census
step "census targets" make census-targets
step "release targets" make release-targets

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
