#!/bin/bash
set -u -o pipefail

if [ $# -ne 2 ]; then
  echo "usage: $0 LANE_RUN TOP_RUN, the signoff output folders of the lane and the top" >&2
  exit 2
fi
out=build/checks/flat
mkdir -p $out

# one session for each mode and corner
sessions=""
for mode in func shift; do
  for corner in slow fast; do
    log=$out/${mode}_$corner.log
    MODE=$mode CORNER=$corner LANE_RUN=$1 TOP_RUN=$2 OUT=$out \
      sta -no_init -no_splash -exit -threads 4 checks/flat_timing.tcl > $log 2>&1
    grep -E '^(pass|FAIL|note) ' $log | sed "s/^/$mode $corner  /"
    if ! grep -q "^session $mode $corner finished" $log; then
      echo "$mode $corner  FAIL  the session stopped: $(grep -m1 -E '^Error' $log)"
      sessions="$sessions $mode-$corner"
    fi
  done
done

# the same lane boundary with the lanes as their timing views, as the top's sign-off run reads them, and the table
# of both sides
for mode in func shift; do
  for corner in slow fast; do
    log=$out/hier_${mode}_$corner.log
    MODE=$mode CORNER=$corner LANE_VIEWS=build/ilkn_lane/views TOP_RUN=$2 \
      sta -no_init -no_splash -exit -threads 4 checks/boundary_hier.tcl > $log 2>&1
    if ! grep -q "^session $mode $corner finished" $log; then
      echo "$mode $corner  FAIL  the hierarchical boundary session stopped: $(grep -m1 -E '^(Error|FAIL)' $log)"
      sessions="$sessions hier-$mode-$corner"
    fi
  done
done
python3 checks/boundary_table.py $out > $out/boundary.txt
boundary=$?
cat $out/boundary.txt
if [ $boundary -ne 0 ]; then
  sessions="$sessions boundary-table"
fi

# verdicts
# the number of failures over all sessions, and the first few
reasons() {
  for log in $out/*_*.log; do
    grep '^FAIL  ' $log | grep $1 '^FAIL  clock ' | sed "s/^FAIL  /$(basename $log .log): /"
  done > $out/reasons
  if [ -s $out/reasons ]; then
    echo "$(wc -l < $out/reasons) failures, $(head -5 $out/reasons | paste -sd ';' | sed 's/;/; /g')"
  fi
}
clock_reasons=$(reasons -e)
timing_reasons=$(reasons -v)
if [ -n "$sessions" ]; then
  timing_reasons="sessions that stopped:$sessions; $timing_reasons"
fi

status=0
if [ -z "$clock_reasons" ] && [ -z "$sessions" ]; then
  echo "CLOCKS PASS"
else
  echo "CLOCKS FAIL $clock_reasons"
  status=1
fi
if [ -z "$timing_reasons" ]; then
  echo "FLAT PASS"
else
  echo "FLAT FAIL $timing_reasons"
  status=1
fi
exit $status
