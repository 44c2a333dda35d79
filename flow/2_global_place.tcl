set common_dir [file join [file dirname [info script]] common]
foreach file {settings load floorplan scan pdn report checks} {
  source $common_dir/$file.tcl
}
set_thread_count $thread_count

read_libraries SS
read_stage 1_floorplan
read_checked_sdc
timing_setup
routing_setup

set density [expr {$target_utilization + $place_density_margin}]
global_placement -density $density

# chains follow this first placement, then placement goes on with their wires known
scan_stitch $scan_chains $synchronizer_pattern
global_placement -timing_driven -incremental -density $density

check_placed_stage
write_stage 2_global_place
estimate_parasitics -placement
report_timing_stage 2_global_place
