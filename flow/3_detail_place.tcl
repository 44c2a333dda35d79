set common_dir [file join [file dirname [info script]] common]
foreach file {settings load floorplan scan pdn report} {
  source $common_dir/$file.tcl
}
set_thread_count $thread_count

# repair aims at the 880 MHz revision, which the SDC scales by clock and interface
set ::sch_repair_clk_period $repair_clk_period
read_libraries SS
read_stage 2_global_place
read_flow_sdc
timing_setup
routing_setup
set margin [repair_setup_margin]

# sign-off wants a buffer between every switching port and the logic behind it
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin $margin

detailed_placement
improve_placement
check_placement -verbose
connect_supplies

write_stage 3_place
