# sta has suppress_msg in place of the flow's command, and the kit suppresses only the timer's messages
proc suppress_message {tool id} {
  if {$tool eq "STA"} {
    suppress_msg $id
  }
}

set mode $::env(MODE)
set corner $::env(CORNER)
set corners [list $corner]
source flow/kit.tcl
# the SRAM has a typical view only, which serves every corner under the SDC's derate
read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib

set failures 0

proc report {ok text} {
  global failures
  if {$ok} {
    puts "pass  $text"
  } else {
    incr failures
    puts "FAIL  $text"
  }
}

proc finish {} {
  global mode corner failures
  puts "session $mode $corner finished, $failures failed"
  exit [expr {$failures > 0}]
}

proc ps {value} {
  return [format %.1f $value]
}

proc read_text {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  return $text
}

# inputs
set extraction [dict get {slow SS fast FF} $corner]
set lane_netlist $::env(LANE_RUN)/layout/final.v
set top_netlist $::env(TOP_RUN)/layout/final.v
set lane_spef $::env(LANE_RUN)/parasitics/$extraction.spef
set top_spef $::env(TOP_RUN)/parasitics/$extraction.spef
foreach file [list $lane_netlist $top_netlist $lane_spef $top_spef] {
  report [file exists $file] "input $file"
}
if {![file exists $lane_netlist] || ![file exists $top_netlist]} {
  finish
}

# design
read_verilog $lane_netlist
read_verilog $top_netlist
link_design ilkn_tx
set lanes [lsort [lmap cell [get_cells -filter "ref_name == ilkn_lane" *] {get_full_name $cell}]]
report [expr {[llength $lanes] == 4}] "[llength $lanes] lane copies of 4: $lanes"

# constraints
# the top's constraints as its sign-off run read them, with the reference pins that it chose for the port
# budgets. Read afresh here, the SDC would choose them at the mean over the lanes' registers as well, which the
# top never sees, since there the lanes are macros. In shift mode that moved the reference of the pass-through
# inputs later, and the fifth pass's flat run found 556 hold misses at those inputs where the top's own run found 2.
set clock_tree_built 1
set top_sdc $::env(TOP_RUN)/timing/$mode/$extraction/effective.sdc
report [file exists $top_sdc] "input $top_sdc"
if {![file exists $top_sdc]} {
  finish
}
# sign-off writes the constraints as read in ns, where this session counts in the kit's ps
set_cmd_units -time ns -capacitance fF
read_sdc $top_sdc
set_cmd_units -time ps -capacitance fF
lassign [dict get {func {core_clk 941.18} shift {scan_clk 10000.0}} $mode] first_clock first_period
set period_read [get_property [get_clocks $first_clock] period]
report [expr {abs($period_read - $first_period) < 1.0}] "$first_clock period [ps $period_read] ps as read"

# lane dividers
# the lane's own constraints create these clocks, so the flat session makes them again on each copy
if {$mode eq "func"} {
  set core_period [get_property [get_clocks core_clk] period]
  foreach lane $lanes {
    foreach ratio {2 4} {
      set clock ${lane}_clk_div$ratio
      create_generated_clock -name $clock -source [get_ports core_clk] -divide_by $ratio \
        [get_pins $lane/u_clocking/u_divider/u_div${ratio}_buf/u_cell/Y]
      set_clock_uncertainty -setup [expr {0.03 * $ratio * $core_period}] [get_clocks $clock]
      set_clock_uncertainty -hold 8 [get_clocks $clock]
    }
  }
}

set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# parasitics
if {[file exists $lane_spef]} {
  foreach lane $lanes {
    read_spef -path $lane $lane_spef
  }
}
if {[file exists $top_spef]} {
  read_spef $top_spef
}

# nets across lane pins
# the timer joins no parasitics across a hierarchical pin: a net driven at the top keeps only its top part, and a
# net driven inside a lane gets no wire at all. Each such net is written again whole, from both levels' SPEF, and
# read last.
proc read_spef_nets {file keep} {
  set stream [open $file]
  set names {}
  set nets {}
  set farad 1.0
  set ohm 1.0
  set divider /
  set section header
  while {[gets $stream line] >= 0} {
    if {$section eq "skip"} {
      if {[string match {\*END*} $line]} {
        set section between
      }
      continue
    }
    set words [regexp -all -inline {\S+} $line]
    if {![llength $words]} {
      continue
    }
    set first [lindex $words 0]
    switch -exact -- $first {
      *C_UNIT {
        set farad [expr {[lindex $words 1] * [dict get {FF 1.0 PF 1e3 NF 1e6} [lindex $words 2]]}]
      }
      *R_UNIT {
        set ohm [expr {[lindex $words 1] * [dict get {OHM 1e-3 KOHM 1.0} [lindex $words 2]]}]
      }
      *DIVIDER {
        set divider [lindex $words 1]
      }
      *NAME_MAP {
        set section map
      }
      *PORTS {
        set section ports
      }
      *D_NET {
        set net [spef_name [lindex $words 1] $names]
        set conn {}
        set caps {}
        set resistors {}
        set section conn
      }
      *CONN {
      }
      *CAP {
        if {![apply $keep $net $conn]} {
          set section skip
        } else {
          set section cap
        }
      }
      *RES {
        set section res
      }
      *END {
        # a coupling capacitor goes to ground at this net's own node, as the timer takes it by default
        set own {}
        foreach entry $conn {
          dict set own [lindex $entry 1] 1
        }
        set grounded {}
        foreach cap $caps {
          lassign $cap node other value
          if {$other ne "" && [string first $net: $node] != 0 && ![dict exists $own $node]} {
            set node $other
          }
          lappend grounded [list $node $value]
        }
        dict set nets $net [dict create conn $conn caps $grounded resistors $resistors]
        set section between
      }
      default {
        switch $section {
          map {
            dict set names $first [lindex $words 1]
          }
          conn {
            lappend conn [list $first [spef_name [lindex $words 1] $names] [lindex $words 2]]
          }
          cap {
            set other [expr {[llength $words] == 4 ? [spef_name [lindex $words 2] $names] : ""}]
            lappend caps [list [spef_name [lindex $words 1] $names] $other [expr {[lindex $words end] * $farad}]]
          }
          res {
            lappend resistors [list [spef_name [lindex $words 1] $names] [spef_name [lindex $words 2] $names] \
              [expr {[lindex $words 3] * $ohm}]]
          }
        }
      }
    }
  }
  close $stream
  return [dict create divider $divider nets $nets]
}

proc spef_name {token names} {
  if {[string index $token 0] ne "*"} {
    return $token
  }
  set colon [string first : $token]
  if {$colon < 0} {
    return [dict get $names $token]
  }
  return "[dict get $names [string range $token 0 [expr {$colon - 1}]]][string range $token $colon end]"
}

# inner nodes of a lane net are numbered apart on the joined net, so that no two lane parts share one
proc lane_node {node lane_net rename prefix net offset} {
  if {[dict exists $rename $node]} {
    return [dict get $rename $node]
  }
  if {[string first $lane_net: $node] == 0} {
    return $net:[expr {$offset + [string range $node [string length $lane_net:] end]}]
  }
  return $prefix$node
}

if {[file exists $top_spef] && [file exists $lane_spef]} {
  set top [read_spef_nets $top_spef [list {net conn} [format {
    foreach entry $conn {
      if {[lindex [split [lindex $entry 1] :] 0] in {%s}} {
        return 1
      }
    }
    return 0
  } $lanes]]]
  set lane [read_spef_nets $lane_spef {{net conn} {
    expr {[lsearch -exact -index 0 $conn *P] >= 0}
  }}]
  set divider [dict get $top divider]

  set pin_nets {}
  set problems {}
  dict for {net content} [dict get $lane nets] {
    set pins [lsearch -all -exact -inline -index 0 [dict get $content conn] *P]
    if {[llength $pins] > 1} {
      lappend problems "lane net $net reaches [llength $pins] pins"
    }
    dict set pin_nets [lindex $pins 0 1] [list $net $content]
  }

  set boundary_spef $::env(OUT)/boundary_${mode}_$corner.spef
  set stream [open $boundary_spef w]
  puts $stream "*SPEF \"ieee 1481-1999\"\n*DESIGN \"ilkn_tx\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\""
  puts $stream "*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\"\n*DIVIDER $divider\n*DELIMITER :\n*BUS_DELIMITER \[\]"
  puts $stream "*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 KOHM\n*L_UNIT 1 HENRY\n"
  set joined 0
  dict for {net content} [dict get $top nets] {
    set conn {}
    set caps [dict get $content caps]
    set resistors [dict get $content resistors]
    set part 0
    foreach entry [dict get $content conn] {
      lassign [split [lindex $entry 1] :] instance pin
      if {$instance ni $lanes} {
        lappend conn $entry
        continue
      }
      if {![dict exists $pin_nets $pin]} {
        continue
      }
      lassign [dict get $pin_nets $pin] lane_net lane_content
      incr part
      set rename [list $pin $instance:$pin]
      set offset [expr {$part * 1000000}]
      foreach lane_entry [dict get $lane_content conn] {
        lassign $lane_entry kind name direction
        if {$kind eq "*I"} {
          lappend conn [list *I $instance$divider$name $direction]
        }
      }
      foreach cap [dict get $lane_content caps] {
        lappend caps [list [lane_node [lindex $cap 0] $lane_net $rename $instance$divider $net $offset] [lindex $cap 1]]
      }
      foreach resistor [dict get $lane_content resistors] {
        lassign $resistor from to value
        lappend resistors [list [lane_node $from $lane_net $rename $instance$divider $net $offset] \
          [lane_node $to $lane_net $rename $instance$divider $net $offset] $value]
      }
    }
    if {!$part} {
      continue
    }
    incr joined
    puts $stream "*D_NET $net [tcl::mathop::+ 0.0 {*}[lmap cap $caps {lindex $cap 1}]]\n*CONN"
    foreach entry $conn {
      puts $stream [join $entry]
    }
    puts $stream "*CAP"
    set index 0
    foreach cap $caps {
      puts $stream "[incr index] [join $cap]"
    }
    puts $stream "*RES"
    set index 0
    foreach resistor $resistors {
      puts $stream "[incr index] [join $resistor]"
    }
    puts $stream "*END\n"
  }
  close $stream

  read_spef $boundary_spef
  report [expr {$joined > 0 && ![llength $problems]}] \
    "$joined nets across lane pins joined from both levels[expr {[llength $problems] ? ": [join $problems {, }]" : ""}]"
}

set reports $::env(OUT)/${mode}_$corner
report_parasitic_annotation -report_unannotated > $reports.annotation
set annotation [read_text $reports.annotation]
set unannotated unknown
set partial unknown
regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
# a driver whose net has no load, such as an unread input port, an unused adder output or a spare tie cell, has
# no wire and so no parasitics; only drivers with a load count
set loaded {}
set idle 0
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)} $line -> name]} {
    continue
  }
  set net ""
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    # a port's net carries the port's name
    set net [get_nets -quiet $name]
  }
  if {$net eq ""} {
    lappend loaded "$name (not found)"
    continue
  }
  set loads 0
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "input"} {
      incr loads
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "output"} {
      incr loads
    }
  }
  if {$loads} {
    lappend loaded $name
  } else {
    incr idle
  }
}
report [expr {$unannotated ne "unknown" && $partial == 0 && [llength $loaded] == 0}] \
  "parasitics: $unannotated drivers unannotated, [llength $loaded] of them with a load[expr {[llength $loaded] ? " ([join [lrange $loaded 0 4] {, }])" : ""}], $idle without, $partial partially"

# slack by clock
puts "note  slack in ps, tns over failing endpoints"
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach {check delay} {setup max hold min} {
    set worst [lindex [find_timing_paths -path_group $name -path_delay $delay -sort_by_slack -group_path_count 1] 0]
    if {$worst eq ""} {
      puts "note  $name $check: no paths"
      continue
    }
    set wns [get_property $worst slack]
    set tns 0.0
    set failing 0
    foreach path [find_timing_paths -path_group $name -path_delay $delay -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max 0] {
      set tns [expr {$tns + [get_property $path slack]}]
      incr failing
    }
    report [expr {$wns >= 0}] "$name $check wns [ps $wns] tns [ps $tns], $failing failing endpoints"
  }
}

# every check of every group, recovery, removal and gating among them
foreach {check delay} {late max early min} {
  set worst [lindex [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1] 0]
  if {$worst ne ""} {
    set slack [get_property $worst slack]
    report [expr {$slack >= 0}] "worst $check check [ps $slack] at [get_full_name [get_property $worst endpoint]]"
  }
}

report_check_types -min_pulse_width -min_period -violators > $reports.pulses
set violations [regexp -all -line {VIOLATED} [read_text $reports.pulses]]
report [expr {$violations == 0}] "$violations pulse width and period violations"

# unconstrained
# the forwarded clock ports cl_clk and s_axil_aclk carry generated clocks and no output delay, since they are
# the interface's timing references rather than its data, so endpoints that are clock sources are not counted
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
check_setup -verbose -unconstrained_endpoints > $reports.setup
set endpoints {}
set sources {}
foreach line [split [read_text $reports.setup] \n] {
  if {![string match "  *" $line]} continue
  set name [string trim $line]
  if {$name in $clock_sources} {
    lappend sources $name
  } else {
    lappend endpoints $name
  }
}
set count 0
regexp {There (?:is|are) (\d+)} [read_text $reports.setup] -> count
if {$count != [llength $endpoints] + [llength $sources]} {
  report 0 "check_setup counted $count unconstrained endpoints and listed [expr {[llength $endpoints] + [llength $sources]}]"
}
# check_setup also lists a data pin whose only arrival comes from an unclocked port under a set_max_delay, such as
# a reset synchroniser's D input in shift mode, where scan_mode passes rst_n straight through. Such a pin counts as
# constrained only where report_checks finds that path delay check on it.
set bounded {}
set unbounded {}
foreach name $endpoints {
  set pins [get_pins -quiet $name]
  set bound 0
  if {[llength $pins]} {
    foreach path [find_timing_paths -to $pins -path_delay max -group_path_count 1] {
      if {[$path is_path_delay] && ![$path is_unconstrained]} {
        set bound 1
      }
    }
  }
  if {$bound} {
    lappend bounded $name
  } else {
    lappend unbounded $name
  }
}
if {[llength $bounded]} {
  puts "note  [llength $bounded] endpoints bounded only by a max delay from an unclocked port: [join [lrange $bounded 0 2] {, }]"
}
set endpoints $unbounded
set text "[llength $endpoints] unconstrained endpoints"
if {[llength $endpoints]} {
  append text ", [join [lrange $endpoints 0 2] {, }]"
}
if {[llength $sources]} {
  append text " ([llength $sources] clock source ports left out: [join $sources {, }])"
}
report [expr {[llength $endpoints] == 0}] $text

foreach {flag label} {
  -no_clock "register clock pins without a clock"
  -loops "combinational loops"
  -generated_clocks "generated clocks without a master"
} {
  check_setup -verbose $flag > $reports.setup
  set found [read_text $reports.setup]
  set count 0
  regexp {There (?:is|are) (\d+)} $found -> count
  set first [lrange [lmap line [split $found \n] {
    if {![string match "  *" $line]} continue
    string trim $line
  }] 0 2]
  report [expr {$count == 0}] "$count $label[expr {[llength $first] ? ", [join $first {, }]" : ""}]"
}

# register clock pins with several clocks, counted from the clocks that the timer propagates to each pin:
# check_setup -multiple_clock counted 13,114 pins behind the clock multiplexers, each of which carries one
# clock once case analysis has closed the multiplexer's other input
set several {}
foreach pin [all_registers -clock_pins] {
  if {[llength [get_property $pin clocks]] > 1} {
    lappend several [get_full_name $pin]
  }
}
report [expr {[llength $several] == 0}] \
  "[llength $several] register clock pins with several clocks[expr {[llength $several] ? ", [join [lrange $several 0 2] {, }]" : ""}]"

# lane boundary
# worst paths through each group of lane pins, and every hold path in and out of a lane for the crossing skew
proc register_clock_pin {pin} {
  return [get_pins -quiet -of_objects [get_cells -quiet -of_objects $pin] -filter "is_register_clock == 1"]
}

proc path_text {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set launch [get_property $path startpoint_clock]
  set capture [get_property $path endpoint_clock]
  return "[get_full_name $start] ([expr {$launch eq "" ? "none" : [get_name $launch]}]) to\
    [get_full_name $end] ([expr {$capture eq "" ? "none" : [get_name $capture]}])"
}

proc level_of {pin} {
  set name [get_full_name $pin]
  foreach lane $::lanes {
    if {[string match $lane/* $name]} {
      return $lane
    }
  }
  return top
}

proc add_crossing {path launch capture} {
  global crossing_ends
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set from [level_of $start]
  set to [level_of $end]
  if {$from eq $to} {
    set key "$from $launch to $capture"
  } else {
    set key "$from to $to"
  }
  dict lappend crossing_ends $key $start $end
}

set boundary_pins {
  into {lane_rst lane_align lane_phase* st_word* st_count* cfg_*}
  out {st_pull* sts_*}
  pma pma_data*
  scan_in scan_in*
  scan_out scan_out*
}
set crossing_ends {}
foreach lane $lanes {
  foreach {direction patterns} $boundary_pins {
    set pins [get_pins -quiet [lmap pattern $patterns {string cat $lane/ $pattern}]]
    foreach {check delay} {setup max hold min} {
      set worst [find_timing_paths -through $pins -path_delay $delay -sort_by_slack -group_path_count 1]
      if {$worst eq ""} {
        continue
      }
      set slack [get_property [lindex $worst 0] slack]
      report [expr {$slack >= 0}] "$lane $direction $check [ps $slack] from [path_text [lindex $worst 0]]"
    }
    if {$direction in {into out}} {
      foreach path [find_timing_paths -through $pins -path_delay min -group_path_count 1000000 -endpoint_path_count 1] {
        add_crossing $path "" ""
      }
    }
  }
}

# crossings among the synchronous clocks
set families {}
if {$mode eq "func"} {
  lappend families top {core_clk clk_div2 clk_div4}
  foreach lane $lanes {
    lappend families $lane [list core_clk ${lane}_clk_div2 ${lane}_clk_div4]
  }
}
foreach {level clocks} $families {
  foreach launch $clocks {
    foreach capture $clocks {
      if {$launch eq $capture} {
        continue
      }
      # each slack is read before the next search, which frees the paths of the one before
      set slacks {}
      foreach delay {max min} {
        set worst [lindex [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $delay \
          -sort_by_slack -group_path_count 1] 0]
        lappend slacks [expr {$worst eq "" ? "none" : [ps [get_property $worst slack]]}]
      }
      set count 0
      foreach path [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay min \
          -group_path_count 1000000 -endpoint_path_count 1] {
        add_crossing $path $launch $capture
        incr count
      }
      if {!$count} {
        continue
      }
      lassign $slacks setup hold
      report [expr {[string is double $setup] && $setup >= 0 && [string is double $hold] && $hold >= 0}] \
        "$level $launch to $capture setup $setup hold $hold, $count endpoints"
    }
  }
}

source checks/clock_report.tcl

finish
