set common_dir [file join [file dirname [info script]] common]
foreach file {settings load floorplan scan pdn report checks} {
  source $common_dir/$file.tcl
}
set_thread_count $thread_count

read_libraries SS
read_netlist
read_checked_sdc
timing_setup

source $flow_dir/$level/floorplan.tcl
make_outline
make_tracks_and_rows

source $flow_dir/$level/macros.tcl
check_macros
place_taps
source $flow_dir/$level/pdn.tcl
source $flow_dir/$level/pins.tcl
if {[info exists ::env(OUTLINE_DEF)]} {
  keep_released_pins $::env(OUTLINE_DEF)
}

scan_swap
connect_supplies

check_floorplan_stage
write_stage 1_floorplan
report_floorplan 1_floorplan
