#!/bin/bash
cd "$(dirname "$0")/.."

work=build/checks/four_state
mkdir -p $work

files=$(python3 -c 'import json; print(*json.load(open("design.json"))["files"])')
if [ $? -ne 0 ]; then
  echo "FAIL  design.json gives no file list"
  echo "0 passed, 1 failed"
  exit 1
fi

# Icarus reports a "sorry" for every always_comb that reads a constant select, which only widens
# its sensitivity, so those lines are kept out of what is shown
if ! iverilog -g2012 -s four_state_tb -o $work/sim checks/clock_cells.v $files checks/four_state_tb.sv \
    > $work/build.log 2>&1; then
  grep -v 'sorry: constant selects' $work/build.log
  echo "FAIL  Icarus could not build ilkn_tx"
  echo "0 passed, 1 failed"
  exit 1
fi

vvp -n $work/sim | grep -v '\$finish called' | tee $work/run.log
summary=$(tail -n 1 $work/run.log)
if ! [[ $summary =~ ^[0-9]+\ passed,\ [0-9]+\ failed$ ]]; then
  echo "FAIL  the simulation stopped before its summary"
  echo "0 passed, 1 failed"
  exit 1
fi
[[ $summary =~ \ 0\ failed$ ]]
