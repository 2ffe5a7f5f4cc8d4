# late setup ECO, later sessions: the swaps of swap_find.tcl go into the routed database as it was read, and the
# hold through every swapped cell is checked at FF in one mode a session. The session of the last mode writes the
# database.
set corners {fast}
set mode $::env(SWAP_MODE)
source flow/kit.tcl
source flow/ilkn_tx/macros.tcl

read_db build/ilkn_tx/6_fix.odb
set block [ord::get_db_block]
set db [ord::get_db]

set list [open build/ilkn_tx/6_swap.list]
set swapped {}
foreach line [split [read $list] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "the swap list names $name -> $master_name, which the routed database does not have"
  }
  if {![$inst swapMaster $master]} {
    error "$name could not take $master_name"
  }
  lappend swapped $name
}
close $list
puts "swap: [llength $swapped] cells swapped in the routed database"

read_spef build/ilkn_tx/6_swap.spef
set clock_tree_built 1
read_sdc constraints/ilkn_tx.$mode.sdc
set_propagated_clock [all_clocks]
read_spef build/ilkn_tx/6_swap.spef

# hold through the swapped cells
# the fix stage left every hold endpoint at 5 ps or more, and a swap must not take one under that
set margin 5.0
set short 0
foreach name $swapped {
  set pins [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set paths [find_timing_paths -through $pins -path_delay min -group_path_count 1]
  if {[llength $paths] && [get_property [lindex $paths 0] slack] < $margin} {
    puts [format "hold through %s: %.1f ps, %s mode, FF" $name [get_property [lindex $paths 0] slack] $mode]
    incr short
  }
}
puts "swapped cells with hold under $margin ps, $mode mode, FF: $short"
if {$short > 0} {
  error "$short swapped cells take hold under $margin ps in $mode mode at FF"
}

if {[info exists ::env(SWAP_OUTPUT)]} {
  write_db $::env(SWAP_OUTPUT)
}
