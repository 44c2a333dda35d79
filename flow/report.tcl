set common_dir [file join [file dirname [info script]] common]
foreach file {settings load floorplan scan pdn report clock} {
  source $common_dir/$file.tcl
}
set_thread_count $thread_count
set stage $::env(STAGE)

# stages after the tree are timed at both corners with propagated clocks, routed ones on
# extracted wires
set order [expr {$stage eq "final" ? 6 : [string index $stage 0]}]
if {$order >= 4} {
  set ::clock_tree_built 1
  read_libraries {SS FF}
} else {
  read_libraries SS
}
read_stage $stage

# the same layout against the 880 MHz revision's period, under a name of its own
set name $stage
if {[info exists ::env(AT_REPAIR_PERIOD)]} {
  set ::sch_repair_clk_period $repair_clk_period
  set name ${stage}_880
}
read_flow_sdc
timing_setup
routing_setup

if {$order >= 5} {
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $results_dir/reports/$name.spef
  foreach corner $loaded_corners {
    read_spef {*}[corner_option $corner] $results_dir/reports/$name.spef
  }
} else {
  estimate_parasitics -placement
}

report_timing_stage $name
if {$order >= 4} {
  report_clock_tree $name
}
