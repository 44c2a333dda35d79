lassign [die_box] die_left die_bottom die_right die_top
set middle [expr {$die_right / 2}]
place_pin -pin_name clk -layer $pin_layer_vertical -location [list $middle $die_top] -force_to_die_boundary
place_pin -pin_name rst_n -layer $pin_layer_vertical -location [list [expr {$middle + 1.0}] $die_top] -force_to_die_boundary

# each channel's DFI pins under that channel
foreach inst [block_instances] {
  if {![regexp {u_channel(\d)} [$inst getName] -> channel]} {
    continue
  }
  lassign [instance_box $inst] x0 y0 x1 y1
  set_io_pin_constraint -pin_names [port_names dfi${channel}_*] -region bottom:[expr {$x0 + 1.0}]-[expr {$x1 - 1.0}]
}

# request link over the ingress
foreach inst [block_instances] {
  if {[[$inst getMaster] getName] eq "sch_ingress"} {
    lassign [instance_box $inst] x0 y0 x1 y1
  }
}
set_io_pin_constraint -pin_names [port_names req_*] -region top:[expr {$x0 + 1.0}]-[expr {$x1 - 1.0}]

set_io_pin_constraint -pin_names [port_names cpl_* wba_*] -region right:*
set_io_pin_constraint -pin_names [port_names axi_* cfg_clk cfg_rst_n scan_*] -region left:*

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks
