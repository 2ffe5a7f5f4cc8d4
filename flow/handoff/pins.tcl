set level $::env(HANDOFF_LEVEL)
read_db build/$level/6_final.odb
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc um {value} {
  return [format %.3f [expr {double($value) / $::micron}]]
}

# constraints of each mode, by port
set budgets {}
set references {}
foreach mode {func shift} {
  set stream [open build/handoff/work/$level/ports.$mode]
  foreach line [split [string trim [read $stream]] \n] {
    lassign $line kind name clock bound value
    switch $kind {
      delay {
        dict set budgets $name $mode clock $clock
        dict set budgets $name $mode $bound [format %.1f $value]
      }
      max_delay {
        dict set budgets $name $mode clock "max_delay"
        dict set budgets $name $mode max [format %.1f $value]
      }
      constant {
        dict set budgets $name $mode clock "constant $value"
      }
      clock {
        dict set budgets $name $mode clock "$clock (source)"
      }
      reference {
        dict set references $mode $clock $bound [list $name $value]
      }
    }
  }
  close $stream
}

# pin shapes
set rows {}
foreach port [$block getBTerms] {
  set name [$port getName]
  set boxes {}
  foreach pin [$port getBPins] {
    lappend boxes {*}[$pin getBoxes]
  }
  set layers [lsort -unique [lmap box $boxes {[$box getTechLayer] getName}]]
  if {[$port getSigType] in {POWER GROUND}} {
    lappend rows [list 9 0 $name [string tolower [$port getSigType]] "over the block" [join $layers " "] \
      "[llength $boxes] shapes" ""]
    continue
  }
  if {[llength $boxes] != 1} {
    error "$name has [llength $boxes] pin shapes"
  }
  set box [lindex $boxes 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  # order along each edge: west to east on the north and south edges, south to north on the others
  if {[$box yMax] >= [$die yMax]} {
    lassign [list north 0 $x] side rank along
  } elseif {[$box xMax] >= [$die xMax]} {
    lassign [list east 1 $y] side rank along
  } elseif {[$box yMin] <= [$die yMin]} {
    lassign [list south 2 $x] side rank along
  } elseif {[$box xMin] <= [$die xMin]} {
    lassign [list west 3 $y] side rank along
  } else {
    error "$name is on no edge of the outline"
  }
  lappend rows [list $rank $along $name [string tolower [$port getIoType]] $side [join $layers " "] [um $x] [um $y]]
}

file mkdir build/handoff/$level
set stream [open build/handoff/$level/$level.pins.csv w]
puts $stream "port,direction,side,layer,x_um,y_um,func_clock,func_max_ps,func_min_ps,shift_clock,shift_max_ps,shift_min_ps"
foreach row [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 -dictionary $rows]]] {
  lassign $row - - name direction side layer x y
  set fields [list $name $direction $side $layer $x $y]
  foreach mode {func shift} {
    foreach key {clock max min} {
      lappend fields [expr {[dict exists $budgets $name $mode $key] ? [dict get $budgets $name $mode $key] : ""}]
    }
  }
  puts $stream [join $fields ,]
}
close $stream

# notes for integration
set stream [open build/handoff/$level/README.txt w]
puts $stream "$level hand-off views
Written by flow/handoff.mk from the final database of $level (6_final.odb, 6_final.gds, 6_final.spef)
and the constraints $level.func.sdc and $level.shift.sdc of the project. Not to be edited by hand.

Corners: slow is SS, typical is TT and fast is FF of the ASAP7 NLDM libraries.

Liberty: ${level}_slow.lib, ${level}_typical.lib and ${level}_fast.lib, each written by write_timing_model in a
session with that corner alone, in functional mode, from the extracted parasitics. The model has no driver on
its ports, since write_timing_model would add the clock port's driver to every arc, so the chip's own drivers
and transitions apply at its pins. Its delay arcs are nominal, and the chip must derate the instance as the
block's constraints do (-early 0.95, -late 1.05). Its setup and hold values already carry that derate's share,
and each output has a late arc and an early arc (sdf_cond early). The model check of the hand-off compares the
model with the full netlist at SS and FF, and its figures must be kept as margin at the block's pins."
if {$level eq "ilkn_tx"} {
  puts $stream "
The forwarded clocks cl_clk and s_axil_aclk have an arc from core_clk, and the client and control ports have
checks and output arcs related to the forwarded clock pin. Generate each forwarded clock on the instance's own
pin, so that those arcs see it (the timer warns that a timing group comes from an output pin, and keeps it):
  create_generated_clock -name cl_clk -source \[get_pins INSTANCE/core_clk\] -divide_by 4 \[get_pins INSTANCE/cl_clk\]
  create_generated_clock -name s_axil_aclk -source \[get_pins INSTANCE/core_clk\] -divide_by 2 \[get_pins INSTANCE/s_axil_aclk\]"
}
puts $stream "
SPEF: ${level}_slow.spef, ${level}_typical.spef and ${level}_fast.spef. The kit has one set of extraction
rules with one process corner, so the three files are the same extraction and differ only in name.

Netlist: $level.v, without taps and fill cells and without supply connections.

SDC: $level.func.sdc and $level.shift.sdc, written by write_sdc from the block's constraints with every
reference pin resolved to a register clock pin of the netlist. Input and output delays count from the clock
arrival at that register, which is near the mean arrival of the clock at the block's registers:"
foreach mode {func shift} {
  dict for {clock corners} [dict get $references $mode] {
    set pin [lindex [dict get $corners slow] 0]
    set times [lmap corner {slow typical fast} {string cat $corner " " [lindex [dict get $corners $corner] 1] " ps"}]
    puts $stream "  $mode $clock at $pin, mean arrival [join $times {, }]"
  }
}
puts $stream "
Pins: $level.pins.csv lists every port with its edge, layer and centre in um (pin order along each edge, west
to east or south to north), its clock and its input or output delay in each mode. The supply ports are the
straps of the grid. A port with a constant is held by set_case_analysis in that mode, and max_delay is a
set_max_delay from the port without clock latency."
close $stream
