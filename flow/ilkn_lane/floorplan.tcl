source flow/kit.tcl
source flow/scan.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $thresholds {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_verilog build/ilkn_lane/1_synth.v
link_design ilkn_lane
read_sdc constraints/ilkn_lane.func.sdc
source $platform/setRC.tcl

# scan flops
swap_scan_flops
eliminate_dead_logic
repair_tie_fanout -separation 2 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 2 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

# outline
# a square core holding the cells at 52% utilization, on a grid of two rows and ten sites
set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
set side [expr {ceil(sqrt($cell_area / 0.52) / 0.54) * 0.54}]
set margin 2.16
set die_side [expr {$side + 2 * $margin}]
puts [format "cell area %.1f um2, core %.2f um square, die %.2f um square" $cell_area $side $die_side]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $margin $margin [expr {$margin + $side}] [expr {$margin + $side}]]
source $platform/openRoad/make_tracks.tcl

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# pins
# pins are spread evenly over a stretch of one edge on M5 tracks, in the order given
proc place_edge_pins {names y from to} {
  set step [expr {($to - $from) / [llength $names]}]
  set x [expr {$from + $step / 2}]
  foreach name $names {
    set track [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
    place_pin -pin_name $name -layer M5 -location [list $track $y] -pin_size {0.024 0.096} -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach port [get_ports $pattern] {
      lappend matched [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

set middle [expr {$die_side / 2}]
place_edge_pins core_clk $die_side $middle $middle

set scan_end [expr {$margin + 8}]
place_edge_pins [port_names {scan_mode scan_en scan_in* scan_out*}] $die_side $margin $scan_end
place_edge_pins [port_names {st_word* st_count* st_pull*}] $die_side $scan_end [expr {$middle - 1}]
place_edge_pins [port_names {lane_* cfg_* sts_*}] $die_side [expr {$middle + 1}] [expr {$die_side - $margin}]
place_edge_pins [port_names pma_data*] 0 $margin [expr {$die_side - $margin}]

foreach port [$block getBTerms] {
  if {[$port getFirstPinPlacementStatus] eq "NONE"} {
    error "pin [$port getName] has no place on the outline"
  }
}

write_db build/ilkn_lane/2_floorplan.odb
