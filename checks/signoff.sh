#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/checks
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

# only SIGNOFF PASS signs a level off, so OPEN and PARTIAL count as failures here; SIGNOFF_FLAGS passes more
# options to both runs, such as --release
signoff_pass() {
  local log=$1
  shift
  signoff run "$@" ${SIGNOFF_FLAGS:-} > "$log" 2>&1
  local status=$?
  if [ $status -eq 0 ] && ! tail -1 "$log" | grep -q "^SIGNOFF PASS"; then
    status=1
  fi
  return $status
}

rm -f "$out"/*.status

# the top's synthesis, mostly one thread, runs beside the lane's build, and the lane's sign-off beside the
# top's build, whose detailed routing stages take 14 threads
start_step top_synth make top-synth NUM_CORES=2
step lane_build make lane-timing lane-views NUM_CORES=8
finish_step top_synth
( signoff_pass "$out/lane_signoff.log" signoff/ilkn_lane.toml -j 3 --out build/signoff/ilkn_lane
  echo $? > "$out/lane_signoff.status" ) &
step top_build make top-timing NUM_CORES=8
wait
tail -1 "$out/lane_signoff.log"
record lane_signoff "$(cat "$out/lane_signoff.status" 2>/dev/null || echo 1)"

# the top's sign-off has the machine to itself
signoff_pass "$out/top_signoff.log" signoff/ilkn_tx.toml -j 14 --out build/signoff/ilkn_tx
status=$?
tail -1 "$out/top_signoff.log"
record top_signoff $status

# checks across both levels
step flat_timing checks/flat_timing.sh build/signoff/ilkn_lane build/signoff/ilkn_tx
step ir_sum python3 checks/ir_sum.py build/signoff/ilkn_lane/report.json build/signoff/ilkn_tx/report.json

# checks of each level's final database
# each script exits with a failure when one of its items fails or its input is missing
for level in ilkn_lane ilkn_tx; do
  database=build/$level/6_final.odb
  for check in utilization cell_share; do
    step ${check}_$level env LEVEL=$level DATABASE=$database openroad -no_init -exit -threads 4 checks/$check.tcl
  done
  step floorplan_$level env LEVEL=$level DATABASE=$database ROUTED=1 \
    openroad -no_init -exit -threads 4 checks/floorplan_check.tcl
done
step channels env DATABASE=build/ilkn_tx/6_final.odb openroad -no_init -exit -threads 4 checks/channels.tcl
step scan_shift_lane bash checks/scan_shift.sh ilkn_lane build/ilkn_lane/6_final.odb
step scan_shift_top bash checks/scan_shift.sh ilkn_tx build/ilkn_tx/6_final.odb build/ilkn_lane/6_final.odb
step four_state bash checks/four_state.sh

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
