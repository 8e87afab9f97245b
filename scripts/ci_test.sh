#!/bin/bash
# CI checks in two tracks: function (four-state reset simulation, bench,
# coverage and mutants at both levels) and flow (tile and top through placement,
# each with its early sign-off on the placed database).
# Prints one line per check and a closing count.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
log=build/ci

check() {
  local name=$1
  shift
  if "$@" > "$log/$name.log" 2>&1; then
    echo "PASS $name" >> "$log/results.txt"
  else
    echo "FAIL $name" >> "$log/results.txt"
    tail -40 "$log/$name.log" | sed "s/^/[$name] /"
  fi
}

function_track() {
  check xreset make xreset xreset-bad
  check tile-function signoff run signoff/opu_tile.toml -j 7 --only lock,design,bench,coverage,mutants --out build/signoff/ci.tile
  check top-function signoff run signoff/opu_top.toml -j 7 --only lock,design,bench,coverage,mutants --out build/signoff/ci.top
}

flow_track() {
  check tile-place make ci-tile-place
  check top-synth make top-synth OPU_TOP_CORES=8
  check top-place make top-check-floorplan top-check-floorplan-bad OPU_TOP_CORES=8
  check top-early make top-early OPU_TOP_CORES=8
}

rm -f "$log/results.txt"
function_track &
flow_track &
wait

cat "$log/results.txt"
passed=$(grep -c '^PASS' "$log/results.txt")
failed=$(grep -c '^FAIL' "$log/results.txt")
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 7 ]
