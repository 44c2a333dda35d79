set die [die_box]
set die_width [lindex $die 2]
set die_height [lindex $die 3]

place_pin -pin_name clk -layer $pin_layer_vertical -location [list [expr {$die_width / 2}] $die_height] -force_to_die_boundary

set south_ports [port_names dfi_*]
set north_ports [port_names -except [concat $south_ports clk]]

# keep north pins clear of the SRAM so that its pin side stays open
set sram_left [lindex [instance_box [lindex [block_instances] 0]] 0]
set_io_pin_constraint -pin_names $south_ports -region bottom:*
set_io_pin_constraint -pin_names $north_ports -region top:1.0-[expr {$sram_left - 1.0}]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 1.0 -min_distance 2 -min_distance_in_tracks
