# every DFFHQN becomes the SDFH of the same drive and threshold, under the same name, with SE on scan_en
proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w)$} [[$inst getMaster] getName] -> drive vt]} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}] $name]
    foreach {pin net} $nets {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr count
  }
  puts "scan flops: $count"
}

# chain order: the flops are cut by x into one group a chain, and each group runs
# south in bands over its west half and back north over its east half
proc chain_order {flops band} {
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {[llength $flops] / 2}]
  set west_half [lrange $by_x 0 [expr {$half - 1}]]
  set east_half [lrange $by_x $half end]
  set order {}
  foreach group [list $west_half $east_half] direction {south north} {
    set bands {}
    foreach flop $group {
      dict lappend bands [expr {int([lindex $flop 2] / $band)}] $flop
    }
    set rows [lsort -integer [dict keys $bands]]
    if {$direction eq "south"} {
      set rows [lreverse $rows]
    }
    set forward 1
    foreach row $rows {
      set members [lsort -integer -index 1 [dict get $bands $row]]
      if {!$forward} {
        set members [lreverse $members]
      }
      lappend order {*}$members
      set forward [expr {!$forward}]
    }
  }
  return $order
}

# stitch the scan flops that match a name pattern and are on no chain yet into the given chains
# (all scan_in ports by default), each from scan_in[i] to scan_out[i]
proc stitch_scan_chains {{chains {}} {pattern *}} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [string match $pattern [$inst getName]]
        && [[$inst findITerm SI] getNet] eq "NULL"} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }
  if {![llength $chains]} {
    for {set chain 0} {$chain < [llength [get_ports scan_in*]]} {incr chain} {
      lappend chains $chain
    }
  }
  set length [expr {int(ceil([llength $flops] / double([llength $chains])))}]
  set flops [lsort -integer -index 1 $flops]

  set start 0
  foreach chain $chains {
    set group [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length
    set previous [[$block findBTerm scan_in\[$chain\]] getNet]
    foreach flop [chain_order $group 2160] {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $previous
      }
    }

    # the RTL ties scan_out low; its tie cell is dropped and the port moves onto the chain's last flop
    set port [$block findBTerm scan_out\[$chain\]]
    $port disconnect
    eliminate_dead_logic
    $port connect $previous
    puts "scan chain $chain: [llength $group] flops"
  }
}
