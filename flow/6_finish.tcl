set common_dir [file join [file dirname [info script]] common]
foreach file {settings load floorplan scan pdn report} {
  source $common_dir/$file.tcl
}
set_thread_count $thread_count
set reports $results_dir/reports
file delete -force $reports/final.drc.rpt

read_libraries SS
read_stage 5_route

# fill every gap in the rows, then check the rules again with the fill in place
filler_placement $filler_masters
connect_supplies
check_placement -verbose
drt::check_drc -output_file $reports/final.drc.rpt
set violations [drc_marker_count $reports/final.drc.rpt]
puts "finish: $violations violations after fill"
if {$violations > 0} {
  write_def $results_dir/final.unclean.def
  error "finish: $violations violations after fill"
}

# the plain netlist leaves out fill and taps, which have no function; the one with supplies keeps them
write_verilog -remove_cells [concat $filler_masters $tap_master] $results_dir/final.v
write_verilog -include_pwr_gnd $results_dir/final_supplies.v
write_stage final
