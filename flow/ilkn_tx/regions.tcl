set database build/ilkn_tx/4_place.odb
if {[info exists ::env(REGIONS_DATABASE)]} {
  set database $::env(REGIONS_DATABASE)
}
set image $::env(REGIONS_IMAGE)

read_db $database
set block [ord::get_db_block]

# regions by master or instance name, first match wins
# the GUI has eight highlight colours, so the SRAMs share the queue's colour and the lanes are left as labelled
# outlines
set regions {
  queue     {fakeregfile_128x64 {u_packet_path/u_queue/*}}      0 #25e126 {queue and SRAMs}
  ingress   {{} {u_packet_path/u_ingress/*}}                     1 #e1e126 ingress
  framer    {{} {u_packet_path/u_framer/*}}                      2 #31cbcc framer
  striper   {{} {u_packet_path/u_striper/* u_lane_ports*}}       3 #e224e3 {striper, lane ports}
  rank      {{} {u_pass_rank/*}}                                 4 #ff3030 {pass-through rank}
  control   {{} {u_control/*}}                                   5 #20a020 control
  clocking  {{} {u_clocking/* u_sequencer/*}}                    6 #b040b0 clocking
  scheduler {{} {u_packet_path/u_scheduler/*}}                   7 #4050ff scheduler
}

set members [dict create]
set lanes {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "ilkn_lane"} {
    lappend lanes $inst
    continue
  }
  foreach {region match group color title} $regions {
    lassign $match master_name patterns
    set found [expr {$master eq $master_name}]
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set found 1
      }
    }
    if {$found} {
      dict lappend members $region $inst
      break
    }
  }
}

foreach {region match group color title} $regions {
  if {![dict exists $members $region]} {
    error "no instance of region $region in $database"
  }
  puts [format "%-10s %6d instances" $region [llength [dict get $members $region]]]
}
if {[llength $lanes] != 4} {
  error "[llength $lanes] lanes in $database, expected 4"
}

# legend below the die
set die [$block getDieArea]
set west [ord::dbu_to_microns [$die xMin]]
set south [ord::dbu_to_microns [$die yMin]]
set east [ord::dbu_to_microns [$die xMax]]
set north [ord::dbu_to_microns [$die yMax]]
set column [expr {($east - $west) / 4.0}]

set picture {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Labels" visible true
  gui::set_display_controls "Misc/Scale bar" visible true

  set entry 0
  foreach {region match group color title} $regions {
    foreach inst [dict get $members $region] {
      gui::highlight_inst [$inst getName] $group
    }
    set x [expr {$west + ($entry % 4) * $column + 2.0}]
    set y [expr {$south - 7.0 - 12.0 * ($entry / 4)}]
    add_label -position [list $x $y] -anchor "left center" -color $color -size 13 $title
    incr entry
  }

  foreach inst $lanes {
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    add_label -position [list $x $y] -anchor center -color white -size 15 [string map {u_lane {lane }} [$inst getName]]
  }
  add_label -position [list [expr {$west + 2.0}] [expr {$south - 31.0}]] -anchor "left center" -color white -size 13 \
    "lanes (outlines)"

  # the clocking cells are too few to show as an area, so a marker points at the top divider
  set divider {}
  foreach inst [dict get $members clocking] {
    if {[string match u_clocking/u_divider/* [$inst getName]]} {
      lappend divider $inst
    }
  }
  set xs [lsort -real [lmap inst $divider {ord::dbu_to_microns [lindex [$inst getLocation] 0]}]]
  set ys [lsort -real [lmap inst $divider {ord::dbu_to_microns [lindex [$inst getLocation] 1]}]]
  set middle [expr {[llength $xs] / 2}]
  add_label -position [list [lindex $xs $middle] [lindex $ys $middle]] -anchor "bottom left" -color #e070e0 -size 13 \
    "+ clocking"

  save_image -area [list [expr {$west - 2.0}] [expr {$south - 38.0}] [expr {$east + 2.0}] [expr {$north + 2.0}]] \
    -width 800 $image
}
gui::show $picture false
