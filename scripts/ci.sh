#!/usr/bin/env bash
# The landing checks: the sign-off tool's source checks and coverage at both levels (beside the flow),
# the slice through global placement with its floorplan check, and the early
# constraint checks at both levels.
set -uo pipefail
cd "$(dirname "$0")/.."

cores=${NUM_CORES:-4}
logs=build/ci
mkdir -p "$logs"
failed=()

# signoff exits 0 on PARTIAL and OPEN; its last line names the verdict.
signoff_step() {
  local name=$1
  shift
  signoff run "$@" > "$logs/$name.log" 2>&1
  local code=$?
  tail -n 1 "$logs/$name.log" | grep -Eq "^SIGNOFF (PASS|PARTIAL|OPEN)" && [ $code -eq 0 ]
}

make_step() {
  local name=$1
  shift
  make NUM_CORES="$cores" "$@" > "$logs/$name.log" 2>&1
}

report() {
  local name=$1
  local code=$2
  if [ "$code" -eq 0 ]; then
    echo "== $name: pass"
  else
    echo "== $name: FAIL (last lines of $logs/$name.log below)"
    tail -n 25 "$logs/$name.log"
    failed+=("$name")
  fi
}

# Source checks, in the background
signoff_step slice_function signoff/gbn_slice.toml -j 4 --only lock,design,bench,mutants,coverage \
  --out build/signoff/ci_slice_function &
slice_function=$!
signoff_step top_function signoff/gbn_rx.toml -j 4 --only lock,design,bench,mutants,coverage \
  --out build/signoff/ci_top_function &
top_function=$!

# Slice through global placement, its floorplan check, and its early checks
make_step slice_flow flow-ci
report slice_flow $?
make_step slice_floorplan check-floorplan-slice
report slice_floorplan $?
signoff_step slice_early signoff/gbn_slice.toml -j 2 --early build/gbn_slice/3_3_place_gp.odb \
  --out build/signoff/ci_slice_early
report slice_early $?

# Top synthesis on the placed slice's views, and its early checks
make_step top_synthesis abstract-slice synth-top TOP_SLICE_VIEWS="$(pwd)/build/gbn_slice/abstract"
report top_synthesis $?
signoff_step top_early signoff/gbn_rx.toml -j 2 -D slice_views=build/gbn_slice/abstract \
  --early build/gbn_rx/1_synth.v --out build/signoff/ci_top_early
report top_early $?

wait $slice_function
report slice_function $?
wait $top_function
report top_function $?

for name in slice_function top_function slice_early top_early; do
  grep -E "^(PASS|FAIL|OPEN|N/A) " "$logs/$name.log" | sed "s/^/   $name: /"
done

if [ ${#failed[@]} -gt 0 ]; then
  echo "CI FAIL: ${failed[*]}"
  exit 1
fi
echo "CI PASS"
