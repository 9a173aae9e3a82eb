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

# B0 sources: the A0 sources with the ECO patch applied
make_step b0_sources b0-src
report b0_sources $?

# B0 slice synthesis and its early checks, in the background
b0_slice_chain() {
  make_step b0_slice_synthesis b0-synth || return 1
  signoff_step b0_slice_early signoff/gbn_slice_b0.toml -j 2 --early build/b0/gbn_slice/1_synth.v \
    --out build/signoff/ci_b0_slice_early
}
b0_slice_chain &
b0_slice_chain_job=$!

# Source checks of A0 and B0, in the background
signoff_step slice_function signoff/gbn_slice.toml -j 3 --only lock,design,bench,mutants,coverage \
  --out build/signoff/ci_slice_function &
slice_function=$!
signoff_step top_function signoff/gbn_rx.toml -j 3 -D slice_netlist=rtl/gbn_slice.sv --only lock,design,bench,mutants,coverage \
  --out build/signoff/ci_top_function &
top_function=$!
signoff_step b0_slice_function signoff/gbn_slice_b0.toml -j 3 --only lock,design,bench,mutants,coverage \
  --out build/signoff/ci_b0_slice_function &
b0_slice_function=$!
signoff_step b0_top_function signoff/gbn_rx_b0.toml -j 3 -D slice_netlist=rtl/gbn_slice.sv --only lock,design,bench,mutants,coverage \
  --out build/signoff/ci_b0_top_function &
b0_top_function=$!

# Register reset in the sampling cycle of an access, and the self-test of that check
make_step reset_split check-reset-split
report reset_split $?
make_step reset_split_selftest check-reset-split-selftest
report reset_split_selftest $?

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
signoff_step top_early signoff/gbn_rx.toml -j 2 -D slice_views=build/gbn_slice/abstract -D slice_netlist=rtl/gbn_slice.sv \
  --early build/gbn_rx/1_synth.v --out build/signoff/ci_top_early
report top_early $?

# B0 slice placed in the A0 slice's floorplan, B0 top synthesis on its views, and the
# top's early checks
wait $b0_slice_chain_job
code=$?
if [ -s "$logs/b0_slice_early.log" ]; then
  report b0_slice_synthesis 0
  report b0_slice_early $code
else
  report b0_slice_synthesis 1
fi
make_step b0_top_synthesis b0-top-synth-ci
report b0_top_synthesis $?
signoff_step b0_top_early signoff/gbn_rx_b0.toml -j 2 -D slice_views=build/b0/gbn_slice/abstract -D slice_netlist=rtl/gbn_slice.sv \
  --early build/b0/gbn_rx/1_synth.v --out build/signoff/ci_b0_top_early
report b0_top_early $?

# B0's SDCs hold no pin constant that the B0 netlists drive, and A0's would
make_step b0_case_analysis check-case-analysis-b0
report b0_case_analysis $?
make_step b0_case_analysis_selftest check-case-analysis-b0-selftest
report b0_case_analysis_selftest $?

wait $slice_function
report slice_function $?
wait $top_function
report top_function $?
wait $b0_slice_function
report b0_slice_function $?
wait $b0_top_function
report b0_top_function $?

for name in slice_function top_function slice_early top_early b0_slice_function b0_top_function \
  b0_slice_early b0_top_early; do
  grep -E "^(PASS|FAIL|OPEN|N/A) " "$logs/$name.log" | sed "s/^/   $name: /"
done

if [ ${#failed[@]} -gt 0 ]; then
  echo "CI FAIL: ${failed[*]}"
  exit 1
fi
echo "CI PASS"
