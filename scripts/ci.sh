#!/usr/bin/env bash
# The landing checks: sign-off of the sources at both levels, the slice through global
# placement with its floorplan check, and the early constraint checks at both levels.
set -euo pipefail
cd "$(dirname "$0")/.."

cores=${NUM_CORES:-4}
status=0

step() {
  local name=$1
  shift
  echo "== $name"
  if "$@"; then
    echo "== $name: pass"
  else
    echo "== $name: FAIL"
    status=1
  fi
}

verdict() {
  # signoff exits 0 on PARTIAL and OPEN as well; the last line names the verdict
  local log=$1
  tail -n 1 "$log" | grep -Eq "SIGNOFF (PASS|PARTIAL|OPEN)"
}

run_signoff() {
  local log=$1
  shift
  signoff run "$@" 2>&1 | tee "$log"
  verdict "$log"
}

mkdir -p build/ci

step "slice sources" run_signoff build/ci/slice_function.log \
  signoff/gbn_slice.toml --only lock,design,bench,mutants --out build/signoff/ci_slice_function
step "top sources" run_signoff build/ci/top_function.log \
  signoff/gbn_rx.toml --only lock,design,bench,mutants --out build/signoff/ci_top_function

step "slice through global placement" make NUM_CORES="$cores" flow-ci
step "slice floorplan and scan targets" make NUM_CORES="$cores" check-floorplan-slice

step "slice early" run_signoff build/ci/slice_early.log \
  signoff/gbn_slice.toml --early build/gbn_slice/3_3_place_gp.odb --out build/signoff/ci_slice_early
step "top synthesis" make NUM_CORES="$cores" synth-top
step "top early" run_signoff build/ci/top_early.log \
  signoff/gbn_rx.toml --early build/gbn_rx/1_synth.v --out build/signoff/ci_top_early

exit $status
