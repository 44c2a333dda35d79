set common_dir [file join [file dirname [info script]] common]
foreach file {settings load floorplan scan pdn report clock} {
  source $common_dir/$file.tcl
}
set_thread_count $thread_count
set corner $::env(CORNER)
set suffix [string tolower $corner]
set abstract_dir [file normalize $results_dir/../abstract]
file mkdir $abstract_dir

# the top's clock tree drives the clock pin, so the view must not add an outside driver's delay
set ::clock_tree_built 1
read_libraries $corner
read_stage final
read_flow_sdc -no_driving_cells
timing_setup
extract_parasitics -ext_model_file $extraction_rules
write_spef $results_dir/reports/abstract_$suffix.spef
read_spef $results_dir/reports/abstract_$suffix.spef

# the block's own register arrival, which the top's trunk is balanced to
write_latency_report $abstract_dir/${level}_$suffix.clock.txt [dict create $corner [mean_clock_arrival clk]]

write_timing_model -library_name ${level}_$suffix $abstract_dir/${level}_$suffix.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/$level.lef
}
