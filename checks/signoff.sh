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

# only SIGNOFF PASS signs a level off, so OPEN and PARTIAL count as failures here
signoff_step() {
  local name=$1
  shift
  signoff run "$@" > "$out/$name.log" 2>&1
  local status=$?
  if [ $status -eq 0 ] && ! tail -1 "$out/$name.log" | grep -q "^SIGNOFF PASS"; then
    status=1
  fi
  tail -1 "$out/$name.log"
  record "$name" $status
}

# lane to GDS and views, then its sign-off
step lane_build make lane-timing lane-views NUM_CORES=8
signoff_step lane_signoff signoff/ilkn_lane.toml -j 8 --out build/signoff/ilkn_lane

# top to GDS, then its sign-off
step top_build make top-timing NUM_CORES=8
signoff_step top_signoff signoff/ilkn_tx.toml -j 8 --out build/signoff/ilkn_tx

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
