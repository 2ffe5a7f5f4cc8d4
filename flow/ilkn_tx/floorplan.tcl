source flow/kit.tcl
source flow/scan.tcl
source flow/ilkn_tx/macros.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $thresholds {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef build/ilkn_lane/views/ilkn_lane.lef
read_verilog build/ilkn_tx/1_synth.v
link_design ilkn_tx
read_sdc constraints/ilkn_tx.func.sdc
source $platform/setRC.tcl

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]

proc cell_area {pattern} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      set master [$inst getMaster]
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  return $area
}

# scan flops
swap_scan_flops

eliminate_dead_logic
repair_tie_fanout -separation 2 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 2 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

# macros by kind
set lanes {}
set srams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    ilkn_lane {
      lappend lanes [list [$inst getName] $inst]
    }
    fakeregfile_128x64 {
      regexp {g_sram\\?\[(\d+)} [$inst getName] -> index
      lappend srams [list $index $inst]
    }
  }
}
set lanes [lmap entry [lsort -dictionary -index 0 $lanes] {lindex $entry 1}]
# SRAM 11 holds bytes 0 to 7 of an entry, so the row runs from the top bits in the west to bit 0 in the east
set srams [lmap entry [lsort -integer -decreasing -index 0 $srams] {lindex $entry 1}]

set lane_master [[lindex $lanes 0] getMaster]
set lane_width [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height [ord::dbu_to_microns [$lane_master getHeight]]
set sram_master [[lindex $srams 0] getMaster]
set sram_width [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]

# outline
# macros sit on a 0.432 um grid, a multiple of both the site width and the M5 pitch, so their pins land on tracks
set step 0.432
set margin 2.16
set channel 6.0
# four rows under the lanes hold the PMA port buffers
set lane_y [expr {$margin + 1.62}]

set lane_x {}
set x $margin
foreach lane $lanes {
  lappend lane_x $x
  set x [expr {ceil(($x + $lane_width + $channel) / $step) * $step}]
}
set core_width [expr {ceil(([lindex $lane_x end] + $lane_width - $margin) / 0.054) * 0.054}]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set area_height [expr {($cell_area + $macro_area) / 0.54 / $core_width}]

# strip height from the cut budget
# a vertical cut through an SRAM near the centre carries the whole pass-through bus, the buses of two lanes and
# the read data of six SRAMs on M4 and M6, while the SRAM blocks M4 over its height
# the global router keeps a quarter of each layer back, and 15% of what is left goes to local nets
set lane_bus 0
foreach mterm [$lane_master getMTerms] {
  if {[string match st_* [$mterm getName]]} {
    incr lane_bus
  }
}
set read_data 0
foreach mterm [$sram_master getMTerms] {
  if {[string match rdata_out* [$mterm getName]]} {
    incr read_data
  }
}
set crossing [expr {[llength [get_ports pass_in*]] + [llength $lanes] / 2 * $lane_bus + [llength $srams] / 2 * $read_data}]
set m4_pitch [ord::dbu_to_microns [[$tech findLayer M4] getPitch]]
set m6_pitch [ord::dbu_to_microns [[$tech findLayer M6] getPitch]]
set tracks [expr {$crossing / (0.75 * 0.85) + $sram_height / $m4_pitch}]
set track_strip [expr {$tracks / (1.0 / $m4_pitch + 1.0 / $m6_pitch)}]
set track_height [expr {$track_strip + $lane_y + $lane_height - 2 * $margin}]

set core_height [expr {ceil(max($area_height, $track_height) / 0.54) * 0.54}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set strip [expr {$die_height - $lane_y - $lane_height}]

puts [format "cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]
puts [format "strip %.2f um: %.2f um for 54%% utilization, %.2f um for %d nets across the centre" \
  $strip [expr {$area_height + 2 * $margin - $lane_y - $lane_height}] $track_strip $crossing]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# lanes
foreach lane $lanes x $lane_x {
  place_macro -macro_name [$lane getName] -location [list $x $lane_y] -orientation R0
}

# pass-through rank column
# the rank has no pull toward any x, so a region holds it at the centre, filled to about half over the strip
set strip_bottom [expr {$lane_y + $lane_height + 1.08}]
set strip_top [expr {$margin + $core_height}]
set center [expr {$die_width / 2}]
set rank_width [expr {ceil([cell_area u_pass_rank/*] / (0.5 * ($strip_top - $strip_bottom)) / $step) * $step}]
set rank_west [expr {floor(($center - $rank_width / 2) / $step) * $step}]
set rank_east [expr {$rank_west + $rank_width}]

set region [odb::dbRegion_create $block pass_rank]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}[lmap value [list $rank_west $strip_bottom $rank_east $strip_top] {ord::microns_to_dbu $value}]
set group [odb::dbGroup_create $region pass_rank]
foreach inst [$block getInsts] {
  if {[string match u_pass_rank/* [$inst getName]]} {
    $group addInst $inst
  }
}

# SRAM row
# the ingress band above the row and the scheduler, framer and striper below it share the strip by cell area
# each pair faces its channel, MY on the west and R0 on the east, and the rank column splits the row in two
set ingress [cell_area u_packet_path/u_ingress/*]
set egress [expr {[cell_area u_packet_path/u_scheduler/*] + [cell_area u_packet_path/u_framer/*] \
  + [cell_area u_packet_path/u_striper/*]}]
set free [expr {$strip_top - $strip_bottom - $sram_height}]
set sram_y [expr {floor(($strip_top - $free * $ingress / ($ingress + $egress) - $sram_height) / 0.54) * 0.54}]

set pair_channel 8.64
set pair_width [expr {2 * $sram_width + $pair_channel}]
set pairs [expr {[llength $srams] / 2}]
set x [expr {floor(($rank_west - $pairs / 2 * $pair_width) / $step) * $step}]
for {set pair 0} {$pair < $pairs} {incr pair} {
  if {$pair == $pairs / 2} {
    set x [expr {ceil($rank_east / $step) * $step}]
  }
  set west [lindex $srams [expr {2 * $pair}]]
  set east [lindex $srams [expr {2 * $pair + 1}]]
  place_macro -macro_name [$west getName] -location [list $x $sram_y] -orientation MY
  set x [expr {ceil(($x + $sram_width + $pair_channel) / $step) * $step}]
  place_macro -macro_name [$east getName] -location [list $x $sram_y] -orientation R0
  set x [expr {ceil(($x + $sram_width) / $step) * $step}]
}

# control registers region
# a square at the north east corner beside the AXI pins, filled to about half
set control_side [expr {ceil(sqrt([cell_area u_control/*] / 0.5) / $step) * $step}]
set control_west [expr {$margin + $core_width - $control_side}]
set control_south [expr {$strip_top - $control_side}]

set region [odb::dbRegion_create $block control_registers]
$region setRegionType INCLUSIVE
set control_east [expr {$margin + $core_width}]
odb::dbBox_create $region {*}[lmap value [list $control_west $control_south $control_east $strip_top] {ord::microns_to_dbu $value}]
set group [odb::dbGroup_create $region control_registers]
foreach inst [$block getInsts] {
  if {[string match u_control/* [$inst getName]]} {
    $group addInst $inst
  }
}

# the tap cells keep the 1.08 um keep-out of the macros, which the placement stage's blockages hold for every
# other cell
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.08 -halo_width_y 1.08

# pins
# pins are spread evenly over a stretch of one edge, each on the nearest track of its layer, in the order given
proc place_edge_pins {names edge layer_name from to} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set width [ord::dbu_to_microns [$layer getWidth]]
  set die [$block getDieArea]
  if {$edge in {north south}} {
    lassign [$grid getGridPatternX 0] origin count spacing
    set size [list $width [expr {4 * $width}]]
  } else {
    lassign [$grid getGridPatternY 0] origin count spacing
    set size [list [expr {4 * $width}] $width]
  }
  set origin [ord::dbu_to_microns $origin]
  set spacing [ord::dbu_to_microns $spacing]
  set pitch [expr {($to - $from) / [llength $names]}]
  set position [expr {$from + $pitch / 2}]
  foreach name $names {
    set track [expr {$origin + round(($position - $origin) / $spacing) * $spacing}]
    switch $edge {
      north {set location [list $track [ord::dbu_to_microns [$die yMax]]]}
      south {set location [list $track 0]}
      west {set location [list 0 $track]}
      east {set location [list [ord::dbu_to_microns [$die xMax]] $track]}
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $pitch}]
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

# pma ports straight below the lane pins that drive them
foreach lane $lanes {
  foreach iterm [$lane getITerms] {
    if {![string match pma_data* [[$iterm getMTerm] getName]]} {
      continue
    }
    set x [ord::dbu_to_microns [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]]
    foreach port [[$iterm getNet] getBTerms] {
      place_edge_pins [list [$port getName]] south M5 $x $x
    }
  }
}

# core clock in the channel between the two middle lanes
set west_lane [[lindex $lanes [expr {[llength $lanes] / 2 - 1}]] getBBox]
set east_lane [[lindex $lanes [expr {[llength $lanes] / 2}]] getBBox]
set clock_x [ord::dbu_to_microns [expr {([$west_lane xMax] + [$east_lane xMin]) / 2}]]
place_edge_pins core_clk south M5 $clock_x $clock_x

# client data above the SRAM that stores it
foreach sram $srams {
  regexp {g_sram\\?\[(\d+)} [$sram getName] -> index
  set bits {}
  for {set bit [expr {64 * $index + 63}]} {$bit >= 64 * $index} {incr bit -1} {
    lappend bits "cl_data\[$bit\]"
  }
  set box [$sram getBBox]
  place_edge_pins $bits north M5 [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]
}

# client control above the rank column, between the two halves of the SRAM row
set client [port_names {cl_clk cl_valid cl_ready cl_chan* cl_sop cl_eop cl_mty* cl_err cl_credit* cl_xoff* cl_fc_status*}]
place_edge_pins $client north M5 $rank_west $rank_east

# test and reset at the north west corner
place_edge_pins [port_names {rst_n scan_clk scan_mode scan_en scan_in* scan_out*}] north M5 $margin [expr {$margin + 12}]

# pass-through bus straight across the strip, even bits on M4 and odd bits on M6
set pass_top [expr {$strip_top - $control_side - 1}]
set even {}
set odd {}
for {set bit 0} {$bit < [llength [get_ports pass_in*]]} {incr bit 2} {
  lappend even $bit
  lappend odd [expr {$bit + 1}]
}
foreach edge {west east} bus {pass_in pass_out} {
  place_edge_pins [lmap bit $even {string cat $bus "\[$bit\]"}] $edge M4 $strip_bottom $pass_top
  place_edge_pins [lmap bit $odd {string cat $bus "\[$bit\]"}] $edge M6 $strip_bottom $pass_top
}
place_edge_pins {pass_clk pass_rst_n} west M4 [expr {$pass_top + 0.5}] [expr {$pass_top + 1}]

# control port beside the control registers
set control [port_names {s_axil_aclk s_axil_aresetn s_axil_aw* s_axil_w* s_axil_b* s_axil_ar* s_axil_r*}]
set half [expr {[llength $control] / 2}]
place_edge_pins [lrange $control 0 [expr {$half - 1}]] east M4 $control_south $strip_top
place_edge_pins [lrange $control $half end] east M6 $control_south $strip_top

foreach port [$block getBTerms] {
  if {[$port getFirstPinPlacementStatus] eq "NONE"} {
    error "pin [$port getName] has no place on the outline"
  }
}

write_db build/ilkn_tx/2_floorplan.odb
