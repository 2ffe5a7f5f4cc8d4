set corners {slow}
source flow/kit.tcl
source flow/ilkn_tx/macros.tcl
source flow/ilkn_lane/report.tcl

read_db build/ilkn_tx/6_chain.odb

# port net names
# the clock tree stage's scan output buffers left the port's old name on the wire ahead of them, and the
# netlist writer then tied the port to that wire as well, so each port's own net takes the port's name
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getName] eq [$bterm getName]} {
    continue
  }
  set other [$block findNet [$bterm getName]]
  if {$other ne "NULL"} {
    $other rename "[string map {[ _ ] {}} [$bterm getName]]_inner"
  }
  puts "port net [$net getName] renamed [$bterm getName]"
  $net rename [$bterm getName]
}

# fill
set fillers {}
foreach vt $thresholds {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
# global_connect passes over held cells, so the clock branch buffers are released first and their supply
# pins joined with every other cell's
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
}
global_connect
check_placement

check_antennas -report_file build/ilkn_tx/logs/6_final_antennas.rpt
report_cells

write_db build/ilkn_tx/6_final.odb
write_def build/ilkn_tx/6_final.def

# stream
# the lanes come from their own GDS, and the SRAM abstract has no layout, so its cell stays empty
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt \
  --output build/ilkn_tx/klayout.lyt --reference-dir build/ilkn_tx \
  --lef-files $platform/lef/asap7_tech_1x_201209.lef \
  {*}[lmap vt $thresholds {string cat $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef}] \
  $platform/lef/fakeregfile_128x64.lef build/ilkn_lane/views/ilkn_lane.lef
set gds_files [lmap vt $thresholds {string cat $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds}]
lappend gds_files build/ilkn_lane/6_final.gds
set ::env(GDS_ALLOW_EMPTY) fakeregfile_128x64
exec klayout -zz -rd design_name=ilkn_tx -rd in_def=build/ilkn_tx/6_final.def -rd in_files=[join $gds_files] \
  -rd seal_file= -rd layer_map= -rd out_file=build/ilkn_tx/6_final.gds -rd tech_file=build/ilkn_tx/klayout.lyt \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# extracted timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/ilkn_tx/6_final.spef
# parasitics before the constraints and again after them, as in sign-off's sessions, so that the port budgets'
# reference register is chosen on the extracted wires
read_spef build/ilkn_tx/6_final.spef
set clock_tree_built 1
read_sdc constraints/ilkn_tx.func.sdc
set_propagated_clock [all_clocks]
read_spef build/ilkn_tx/6_final.spef
report_clock_tree slow
report_clock_slack slow
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

# picture
set picture {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width 1200 build/ilkn_tx/routed.png
}
gui::show $picture false
