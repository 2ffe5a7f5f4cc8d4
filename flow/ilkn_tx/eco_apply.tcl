# setup ECO, second session: the swaps that eco.tcl chose are applied to the routed database as it was read,
# with no extraction in this session, so the detailed router's patches stay in the wires
read_db build/ilkn_tx/6_route.odb
set block [ord::get_db_block]
set db [ord::get_db]

set list [open build/ilkn_tx/6_eco.swaps]
set applied 0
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
  incr applied
}
close $list
puts "eco: $applied cells swapped in the routed database"

write_db build/ilkn_tx/6_eco.odb
