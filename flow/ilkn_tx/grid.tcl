source flow/kit.tcl

read_db build/ilkn_tx/2_floorplan.odb

set block [ord::get_db_block]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# the strip's horizontal straps are on M8, which leaves M4 and M6 to the buses that cross the strip. The second
# pass had M5 straps of 0.12 um and M8 and M9 straps every 25 um, no M8 over the SRAM row, and dropped 18.8% at
# the framer's CRC and the SRAM row. Wider M5 straps, M8 and M9 straps every 6.25 um for each rail and feed points
# spread over the bumps' pads brought a scratch analysis of the same placement from 24.3% to 1.8%.
add_pdn_stripe -grid top -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.525 -pitch 6.25 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.525 -pitch 6.25 -offset 4.0

# bottom strip
# the M5 straps under the lanes end at the lanes' keep-out and meet no M8 strap. Left so, the grid generator's
# channel repair joined them with a 0.2 um VDD and VSS M8 pair 40 nm apart, which breaks the deck's M8 spacing
# for long edges (1 um). One M6 strap of each rail along the strip joins those stubs instead, and reaches the
# M8 grid through the M5 straps in the channels between the lanes.
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.16 -pitch 50 -offset 0.25 -number_of_straps 1
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M5 M6} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M2 M5}
# the V6 cuts of these stacks need 45 nm of spacing, more than the technology LEF asks, and seven rows of cuts
# keep each stack's M6 pad under the 640 nm maximum width of M6 (M6.W.2), which the 20 rows under a 1.6 um
# strap broke. Across the 0.216 um strap, three cuts at 80 nm made each M7 pad 192 nm wide, an even multiple of
# M7's 32 nm minimum width, which M7.W.3 bars (1,897 markers in the fourth pass's sign-off run); two cuts at
# 128 nm make it 160 nm, five times the minimum width.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.128 0.08} -max_rows 7
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# lanes
# M7 straps over each lane land on its M6 supply pins. The core grid keeps 1.08 um from each lane, as placement
# does: with the 0.216 um M5 straps ending 0.175 um above the lanes' north edge, the detailed router of the third
# pass was left with 56 spacing faults there, 46 of them between the st_word wires that reach the lane pins and
# those strap ends.
# Below the lanes the keep-out is 0.54 um (the halo is left, bottom, right, top). The two rows between the core's
# south edge and the lanes hold the PMA port buffers, and their upper VSS rail lies at y = 2.70 um, where the
# 1.08 um keep-out began: the M5 stubs stopped below it, so that rail was fed only from the channels between the
# lanes, and the fourth pass's sign-off run found 11.7% of VSS drop in that row and nowhere else. With 0.54 um the
# stubs reach both VSS rails and still end 0.9 um below the lanes.
define_pdn_grid -name lanes -macro -cells ilkn_lane -voltage_domains CORE -halo {1.08 0.54 1.08 1.08}
add_pdn_stripe -grid lanes -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid lanes -layers {M7 M8} -cut_pitch 0.08

# SRAMs
# their M4 supply pins join the M5 straps that pass over them
define_pdn_grid -name srams -macro -cells fakeregfile_128x64 -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

write_db build/ilkn_tx/3_grid.odb
