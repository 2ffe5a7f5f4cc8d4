#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0

record() {
  if [ "$2" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $1"
  else
    failed=$((failed + 1))
    echo "FAIL $1 (see $out/$1.log)"
  fi
}

step() {
  local name=$1
  shift
  "$@" > "$out/$name.log" 2>&1
  record "$name" $?
}

# a step in the background; finish_step waits for it and records its status
start_step() {
  local name=$1
  shift
  ( "$@" > "$out/$name.log" 2>&1; echo $? > "$out/$name.status" ) &
}

finish_step() {
  wait
  local name
  for name in "$@"; do
    record "$name" "$(cat "$out/$name.status" 2>/dev/null || echo 1)"
  done
}

# signoff exits 0 on PARTIAL, so a run also fails here when its verdict says FAIL or ERROR
signoff_step() {
  local name=$1
  shift
  signoff run "$@" > "$out/$name.log" 2>&1
  local status=$?
  if [ $status -eq 0 ] && ! tail -1 "$out/$name.log" | grep -q -E "^SIGNOFF (PARTIAL|OPEN)"; then
    status=1
  fi
  tail -1 "$out/$name.log"
  record "$name" $status
}

# the lane's flow and the top's synthesis run in the background beside the function checks. The mutant proofs
# give up after about a minute, so the jobs together stay under the machine's 15 cores: 8 for the checks, 4 for
# the lane's flow and 2 for the synthesis, which is mostly one thread.
step model_tests python3 -m pytest -q -p no:cacheprovider tests
rm -f "$out"/*.status
start_step lane_flow make lane-place NUM_CORES=4
start_step top_synth make top-synth NUM_CORES=2
signoff_step lane_function signoff/ilkn_lane.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_lane
signoff_step top_function signoff/ilkn_tx.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_top
finish_step lane_flow top_synth
signoff_step lane_early signoff/ilkn_lane.toml --early build/ilkn_lane/4_place.odb -j 8 --out build/signoff/ci_lane_early
step lane_scan_shift bash checks/scan_shift.sh ilkn_lane build/ilkn_lane/4_place.odb
step lane_floorplan env LEVEL=ilkn_lane DATABASE=build/ilkn_lane/4_place.odb openroad -no_init -exit -threads 4 checks/floorplan_check.tcl

signoff_step top_early signoff/ilkn_tx.toml --early build/ilkn_tx/1_synth.v -j 8 --out build/signoff/ci_top_early

step four_state bash checks/four_state.sh
step mutant_proofs python3 checks/mutant_proofs.py

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
