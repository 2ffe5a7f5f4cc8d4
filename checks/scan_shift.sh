#!/bin/bash
set -o pipefail

fail() {
  echo "FAIL  $1"
  echo "0 passed, 1 failed"
  exit 1
}

level=$1
shift
if ! [[ $level =~ ^[A-Za-z_][A-Za-z0-9_]*$ ]] || [ $# -eq 0 ]; then
  fail "usage: checks/scan_shift.sh LEVEL NETLIST_OR_ODB [NETLIST_OR_ODB...]"
fi
sources=()
for source in "$@"; do
  [ -f "$source" ] || fail "$source is missing"
  sources+=("$(realpath "$source")")
done
cd "$(dirname "$0")/.."

for tool in yosys verilator python3; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -n "$FLOW_HOME" ] || fail "FLOW_HOME is not set"

work=build/checks/scan_shift/$level
rm -rf $work
mkdir -p $work

# netlists
# a database is written out as Verilog first, named after its folder so that two levels never collide
netlists=()
for source in "${sources[@]}"; do
  if [[ $source == *.odb ]]; then
    command -v openroad > /dev/null || fail "openroad is not installed"
    netlist=$work/$(basename "$(dirname "$source")")_$(basename "$source" .odb).v
    printf 'read_db %s\nwrite_verilog %s\n' "$source" "$netlist" > $work/write_netlist.tcl
    openroad -no_init -exit -threads 4 $work/write_netlist.tcl >> $work/write_netlist.log 2>&1 \
      || fail "openroad could not write a netlist from $source"
    netlists+=("$netlist")
  else
    netlists+=("$source")
  fi
done

# cell models
# yosys builds them from the Liberty functions but skips the clock gates, whose statetable it cannot
# read, so the hand-written models of the four-state check replace every cell that file defines
hand_models=checks/clock_cells.v
replaced=$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' $hand_models 2> /dev/null | tr '\n' ' ')
[ -n "$replaced" ] || fail "$hand_models is missing or defines no cell"

library=$FLOW_HOME/platforms/asap7/lib/NLDM
reads=""
for group in AO INVBUF OA SIMPLE SEQ; do
  for vt in L R SL; do
    files=($library/asap7sc7p5t_${group}_${vt}VT_TT_nldm_*.lib*)
    [ -f "${files[0]}" ] || fail "no $group ${vt}VT Liberty file in $library"
    reads+="read_liberty -ignore_miss_func ${files[0]}; "
  done
done
yosys -q -p "$reads delete $replaced; write_verilog -noattr $work/cells.v" > $work/cells.log 2>&1 \
  || fail "yosys could not build the cell models"
models=($work/cells.v $hand_models rtl/fakeregfile_128x64.v)

# level wrapper
sizes=$(python3 checks/scan_shift_dut.py --level $level --output $work/scan_shift_dut.sv \
  --models "${models[@]}" --netlists "${netlists[@]}") || fail "${sizes:-the netlist reader stopped}"
read chains flops other_flops <<< "$sizes"
[ "$flops" -gt 0 ] || fail "$level holds no scan flops"
echo "$level: $chains chains, $flops scan flops, $other_flops other flip-flops"

# simulation
# built without C++ optimisation, because compiling a flat netlist takes far longer than the short run
if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module scan_shift_tb -GCHAINS=$chains -GFLOPS=$flops -Mdir $work/obj -o simulation \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    "${models[@]}" "${netlists[@]}" $work/scan_shift_dut.sv checks/scan_shift_tb.sv > $work/build.log 2>&1; then
  grep -m 20 '%Error' $work/build.log
  fail "Verilator could not build the $level netlist"
fi

$work/obj/simulation | grep -v '^- ' | tee $work/run.log
summary=$(tail -n 1 $work/run.log)
if ! [[ $summary =~ ^[0-9]+\ passed,\ [0-9]+\ failed$ ]]; then
  fail "the simulation stopped before its summary"
fi
[[ $summary =~ \ 0\ failed$ ]]
