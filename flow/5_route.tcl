set common_dir [file join [file dirname [info script]] common]
foreach file {settings load floorplan scan pdn report clock} {
  source $common_dir/$file.tcl
}
set_thread_count $thread_count

set ::sch_repair_clk_period $repair_clk_period
set ::clock_tree_built 1
read_libraries {SS FF}
read_stage 4_cts
read_flow_sdc
timing_setup
routing_setup
set margin [repair_setup_margin]
set reports $results_dir/reports
set congestion $reports/5_global_route.congestion.rpt
file delete -force $congestion $reports/5_route.drc.rpt $reports/5_route.antenna.rpt

# global route, whose derated capacity keeps room for the detailed router
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_layer_adjustment
global_route -congestion_report_file $congestion -congestion_iterations 100 -verbose

# repair on the routes, then route the repaired netlist again in full
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
connect_supplies
file delete -force $congestion
global_route -congestion_report_file $congestion -congestion_iterations 100

write_stage 5_1_global_route
estimate_parasitics -global_routing
lassign [stage_slacks] setup hold
set overflow [overflow_tracks $congestion]
write_global_route_report $reports/5_global_route.txt $setup $hold $overflow

# global_route stops by itself on an edge short of tracks, and the few edges over the derated
# capacity are only recorded; detailed routing then starts only where timing is nearly met
if {$setup < -$route_setup_limit || $hold < -$route_hold_limit} {
  error [format "global route misses timing (setup %.1f ps, hold %.1f ps), so detailed routing is not started" $setup $hold]
}

detailed_route -output_drc $reports/5_route.drc.rpt -droute_end_iter 64 -verbose 1 {*}$detailed_route_options
set violations [drc_marker_count $reports/5_route.drc.rpt]
puts "detailed route: $violations violations"

# the kit's LEF has no antenna rules, so nothing is repaired and the check only guards a
# change of kit
set antennas [check_antennas -report_file $reports/5_route.antenna.rpt]
puts "detailed route: $antennas antenna violations"

# an unclean route is kept under another name, so that make does not take it for the stage
if {$violations > 0 || $antennas > 0} {
  write_def $results_dir/5_route.unclean.def
  error "detailed route left $violations violations and $antennas antenna violations"
}
write_stage 5_route
