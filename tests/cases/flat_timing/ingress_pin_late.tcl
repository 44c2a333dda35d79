# u_ingress with 60 ps more delay in the first cell behind its clock pin, so that paths into it lose hold
set clock_root [get_pins -of_objects [get_nets u_ingress/clk] -filter "direction==input"]
foreach load $clock_root {
  set output [get_pins -of_objects [$load instance] -filter "direction==output"]
  set edge [get_timing_edges -from $load -to $output]
  foreach transition {rise fall} {
    foreach side {min max} {
      set_assigned_delay -cell -$transition -$side -from $load -to $output \
        [expr {[get_property $edge delay_${side}_$transition] + 60}]
    }
  }
}
puts "edit: 60 ps added behind u_ingress/clk at [llength $clock_root] cells"
