source flow/kit.tcl
source flow/scan.tcl
source flow/ilkn_tx/macros.tcl
source flow/ilkn_lane/report.tcl
source flow/ilkn_tx/report.tcl

read_db build/ilkn_tx/3_grid.odb
read_sdc constraints/ilkn_tx.func.sdc
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
# only the divider buffers that the generated clocks start on are held, because the timing-driven placer
# stops with RSZ-3006 on a held clock gate when it buffers the gate's enable
set_dont_touch [get_cells -hierarchical *_buf/u_cell]

# port buffers
# buffer_ports passes over inputs under case analysis, so those get theirs by insert_buffer
buffer_ports
foreach port {scan_mode scan_en} {
  insert_buffer -net $port -buffer_cell BUFx4_ASAP7_75t_L -buffer_name ${port}_buffer -net_name ${port}_buffered
}

global_placement -density 0.3 -timing_driven -routability_driven

# scan chains
# the timing-driven placement orders the chains, and the pass-through rank takes a chain of its own so that no
# shift path joins pass_clk to the core clocks. Stitched before it, on a first placement at 0.6 density, the
# chains ordered by clock below stopped the placer's rebuffering twice at the same point with an assertion in
# the timer's required times (std::vector index out of range), so they are stitched after it.
stitch_scan_chains 19 u_pass_rank/*

# core chains by clock
# each chain still takes a third of the core flops by x, but runs through them one functional clock after
# another. Ordered by place alone, the fifth pass's chains joined core_clk, clk_div2 and clk_div4 flops wherever
# they stood side by side, and each such shift path is a timed crossing in functional mode, whose hold the
# divided clocks' late arrival makes costly; a chain now crosses a clock at most twice.
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y [[[$inst findITerm CLK] getNet] getName]]
  }
}
set flops [lsort -integer -index 1 $flops]
set length [expr {int(ceil([llength $flops] / 3.0))}]
set start 0
foreach chain {16 17 18} {
  set group [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length
  set order {}
  # core_clk comes last, since the scan_out budget counts from core_clk, so that the path to the port is no crossing
  foreach clock {clk_div4 clk_div2 core_root} {
    lappend order {*}[chain_order [lsearch -all -inline -exact -index 3 $group $clock] 2160]
  }
  if {[llength $order] != [llength $group]} {
    error "scan chain $chain: [expr {[llength $group] - [llength $order]}] flops on none of the core clocks"
  }
  set previous [[$block findBTerm scan_in\[$chain\]] getNet]
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
  }
  set port [$block findBTerm scan_out\[$chain\]]
  $port disconnect
  eliminate_dead_logic
  $port connect $previous
  puts "scan chain $chain: [llength $group] flops"
}

estimate_parasitics -placement

# macro keep-outs
# no cell may stand within 1.08 um of a lane or an SRAM. Hard placement blockages hold that through the
# legalisation below and every later one; they come after global placement, which diverged at its first
# iteration with them in place (GPL-0304).
set keep_out [ord::microns_to_dbu 1.08]
set core_box [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {max([$box xMin] - $keep_out, [$core_box xMin])}] \
      [expr {max([$box yMin] - $keep_out, [$core_box yMin])}] [expr {min([$box xMax] + $keep_out, [$core_box xMax])}] \
      [expr {min([$box yMax] + $keep_out, [$core_box yMax])}]
  }
}

# repair_design passes over nets held constant by case analysis, which would leave the scan enable unbuffered
# the fanout limit is the flow's alone: the fifth pass left the framer's CRC inputs on single buffers of 58 to
# 82 loads over 40 to 67 um, and 76 of their gate inputs slewed up to 0.399 ns in the routed sign-off run
set_max_fanout 24 [current_design]
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement

write_db build/ilkn_tx/4_place.odb

estimate_parasitics -placement
report_design_area
report_clock_slack slow
report_checks -path_delay max -corner slow -group_path_count 3 -format end
report_checks -path_delay max -corner slow -fields {slew cap fanout}
