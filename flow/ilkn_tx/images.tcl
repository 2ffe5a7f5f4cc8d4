gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Misc/Regions" visible true
gui::set_display_controls "Misc/Scale bar" visible true
save_image -width 2400 build/ilkn_tx/layout.png

gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_image -width 2400 build/ilkn_tx/congestion.png
