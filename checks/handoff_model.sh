#!/bin/bash
set -u -o pipefail

if [ $# -lt 2 ]; then
  echo "usage: $0 LEVEL VIEWS [OUT], the level, the folder of its hand-off views and the folder for the logs" >&2
  exit 2
fi
level=$1
views=$2
out=${3:-build/handoff/checks/$level}
mkdir -p $out

# a model port may read at most this much more or less slack than the full netlist. The margin stays under the 15 ps
# hold margin that both levels repair to, so a path repaired to that margin still holds when timed through the model
margin=10

# the top's full netlist reads the lane's model of the same corner, from the lane's hand-off views
lane_views=$(dirname $views)/ilkn_lane

# one session a side and corner, the full netlist first, since the model session takes its reference arrivals
failed=""
for corner in slow fast; do
  for side in full model; do
    log=$out/${corner}_$side.log
    LEVEL=$level CORNER=$corner SIDE=$side MARGIN=$margin OUT=$out SDC=constraints/$level.func.sdc \
      NETLIST=$views/$level.v SPEF=$views/${level}_$corner.spef MODEL=$views/${level}_$corner.lib \
      LANE_MODEL=$lane_views/ilkn_lane_$corner.lib \
      sta -no_init -no_splash -exit -threads 1 checks/handoff_model.tcl > $log 2>&1
    status=$?
    grep -E '^(pass|FAIL|note) ' $log | sed "s/^/$corner $side  /"
    if ! grep -q "^session $level $side $corner finished" $log; then
      echo "$corner $side  FAIL  the session stopped: $(grep -m1 -E '^Error' $log)"
      status=1
    fi
    if [ $status -ne 0 ]; then
      failed="$failed $corner-$side"
    fi
  done
done

if [ -z "$failed" ]; then
  echo "MODEL PASS $level within $margin ps"
  exit 0
fi
echo "MODEL FAIL $level within $margin ps:$failed"
exit 1
