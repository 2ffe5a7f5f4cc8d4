gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Misc/Regions" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# units in colour
set group 0
foreach unit {u_packet_path/u_ingress u_packet_path/u_queue u_packet_path/u_scheduler u_packet_path/u_framer
    u_packet_path/u_striper u_pass_rank u_control u_lane_ports*} {
  select -type Inst -name $unit/* -highlight $group
  incr group
}
save_image -width 2400 build/ilkn_tx/layout.png
gui::clear_highlights -1

# horizontal demand only, since the strip's horizontal tracks are the resource the floorplan budgets
gui::set_heatmap Routing Direction Horizontal
gui::set_heatmap Routing ShowLegend 1
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_image -width 2400 build/ilkn_tx/congestion.png
