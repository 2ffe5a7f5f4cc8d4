source flow/kit.tcl

read_db build/ilkn_tx/2_floorplan.odb

set block [ord::get_db_block]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# the strip's horizontal straps are on M8, which leaves M4 and M6 to the buses that cross the strip
# no M8 strap crosses the SRAM row, where M4 is already blocked, and the SRAMs reach M8 through the M5 straps
set row_box {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set box [$inst getBBox]
    if {$row_box eq {}} {
      set row_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $row_box x0 y0 x1 y1
      set row_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
  }
}
set m8_gap [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M8] {*}$row_box]

# standard cell grid
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 10.9 -pitch 25.0 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 10.9 -pitch 25.0 -offset 4.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# the V6 cuts of these stacks need 45 nm of spacing, more than the technology LEF asks
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.08
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# lanes
# M7 straps over each lane land on its M6 supply pins
define_pdn_grid -name lanes -macro -cells ilkn_lane -voltage_domains CORE
add_pdn_stripe -grid lanes -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid lanes -layers {M7 M8} -cut_pitch 0.08

# SRAMs
# their M4 supply pins join the M5 straps that pass over them
define_pdn_grid -name srams -macro -cells fakeregfile_128x64 -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

odb::dbObstruction_destroy $m8_gap

write_db build/ilkn_tx/3_grid.odb
