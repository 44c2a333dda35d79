set common_dir [file join [file dirname [info script]] common]
foreach file {settings load floorplan scan pdn report clock} {
  source $common_dir/$file.tcl
}
set_thread_count $thread_count

set ::sch_repair_clk_period $repair_clk_period
read_libraries {SS FF}
read_stage 3_place
# trees are built and matched without the outside driver of the clock port, as the top will
# drive it; the drivers of the other inputs come back with the constraints after the tree
read_flow_sdc -no_driving_cells
timing_setup
routing_setup
set margin [repair_setup_margin]

# tree
set detached [detach_macro_clocks]
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer {*}$clock_tree_options
attach_macro_clocks $detached
repair_clock_nets

# trees that must match another block, the partitions' registers or another clock
set ::clock_tree_built 1
if {[info exists clock_latency_reference]} {
  set reference [read_latency_report $::env(BLOCKS_DIR)/$clock_latency_reference/layout/reports/4_cts.tree.txt]
  pad_clock_root [dict get $reference SS] SS $clock_buffer
}
if {[llength [partition_blocks]] > 0} {
  balance_block_clocks SS $clock_buffer
}
foreach {port clock leader} $clock_followers {
  follow_clock $port $clock $leader SS $clock_buffer
}
estimate_parasitics -placement
write_latency_report $results_dir/reports/4_cts.tree.txt [clock_latencies $loaded_corners]

# port budgets count from the built tree, so the constraints are read again
read_flow_sdc
estimate_parasitics -placement

repair_timing -setup -setup_margin $margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
connect_supplies

write_stage 4_cts
estimate_parasitics -placement
report_clock_tree 4_cts
