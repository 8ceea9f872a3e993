#!/usr/bin/env bash
# Continuous integration steps, in two lanes side by side: the functional
# sign-off checks, and the tile's flow through placement with the checks that
# read it. Each step logs to build/ci/STEP.log. The run fails if any step fails.
set -u
cd "$(dirname "$0")/.."
log_dir=build/ci
mkdir -p "$log_dir"
rm -f "$log_dir"/*.status

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$log_dir/$name.log" 2>&1; then
    echo "pass $name $((SECONDS - start))" > "$log_dir/$name.status"
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    echo "fail $name $((SECONDS - start))" > "$log_dir/$name.status"
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log_dir/$name.log:"
    tail -15 "$log_dir/$name.log" | sed 's/^/    /'
  fi
}

function_lane() {
  step lock signoff lock
  step model python3 -m pytest -q -p no:cacheprovider tests/model
  step top-function signoff run -j 8 signoff/cvu_top.toml --only lock,design,bench,mutants,coverage --out build/ci/top_function
  step tile-function signoff run -j 8 signoff/cvu_tile.toml --only lock,design,bench --out build/ci/tile_function
  step xcheck-rtl make --no-print-directory xcheck-rtl
  step axi-reset-busy make --no-print-directory axi-reset-busy
  step lane-swap make --no-print-directory check-lane-swap
  step sum-off make --no-print-directory check-sum-off
  step multiplier make --no-print-directory check-multiplier
  step squarer bash -c 'make --no-print-directory squarer-rtl && git diff --exit-code rtl/tile/cvu_squarer.sv && make --no-print-directory check-squarer'
  step bist-map bash -c 'make --no-print-directory bist-map && git diff --exit-code doc/bist_map.csv'
}

flow_lane() {
  step tile-place make --no-print-directory LEVEL=tile place
  step tile-check-place make --no-print-directory LEVEL=tile check-place
  step tile-equiv make --no-print-directory LEVEL=tile equiv
  step tile-early signoff run -j 4 signoff/cvu_tile.toml --early build/tile/views/cvu_tile_3_place.def --out build/ci/tile_early
  step tile-floorplan make --no-print-directory check-floorplan-tile
  step tile-slvt make --no-print-directory check-slvt-tile
  step tile-views make --no-print-directory LEVEL=tile abstract ABSTRACT_STAGE=3_place
  step top-synth make --no-print-directory LEVEL=top synth
  step top-early signoff run -j 4 signoff/cvu_top.toml --early build/top/synth/cvu_top.v --out build/ci/top_early
  step xcheck-gates make --no-print-directory xcheck-gates
  step grade-sdc make --no-print-directory grade-sdc
  step grade-tile-function signoff run -j 4 signoff/cvu_tile_1g1.toml --only lock,design,bench --out build/ci/grade_tile_function
  step grade-top-function signoff run -j 4 signoff/cvu_top_1g1.toml --only lock,design,bench --out build/ci/grade_top_function
}

function_lane > "$log_dir/function_lane.out" &
function_pid=$!
flow_lane > "$log_dir/flow_lane.out" &
flow_pid=$!
wait $function_pid $flow_pid
cat "$log_dir/function_lane.out" "$log_dir/flow_lane.out"

passed=$(grep -l '^pass' "$log_dir"/*.status | wc -l)
failed=$(grep -l '^fail' "$log_dir"/*.status | wc -l)
echo "$passed passed, $failed failed"
test "$failed" -eq 0
