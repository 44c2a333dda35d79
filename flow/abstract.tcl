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

# the chip routes on the reserved tracks over the block, so the view blocks only the block's own wires
# and straps on that layer; the blockages that kept the router off the tracks are dropped in this
# session, which is never saved
if {$corner eq "SS" && [info exists reserved_layer]} {
  set block [ord::get_db_block]
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq $reserved_layer} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  set shapes_lef $abstract_dir/${level}_shapes.lef
  write_abstract_lef -bloat_factor 0 $shapes_lef

  # take the layer's rectangles from the exact view and put them in place of the whole-layer block
  set stream [open $shapes_lef]
  set shapes_lines [split [read $stream] "\n"]
  close $stream
  file delete $shapes_lef
  set stream [open $abstract_dir/$level.lef]
  set lef_lines [split [read $stream] "\n"]
  close $stream

  set layer_start "    LAYER $reserved_layer ;"
  set ranges {}
  foreach lines [list $shapes_lines $lef_lines] {
    set first [lsearch -exact -start [lsearch -exact $lines "  OBS"] $lines $layer_start]
    set last $first
    while {$first >= 0 && ![regexp {^(    LAYER|  END)} [lindex $lines [expr {$last + 1}]]]} {
      incr last
    }
    if {$first < 0} {
      error "abstract: no $reserved_layer obstruction in a view of $level"
    }
    lappend ranges $first $last
  }
  lassign $ranges shapes_first shapes_last lef_first lef_last
  set layer_block [lrange $shapes_lines $shapes_first $shapes_last]
  set lef_lines [lreplace $lef_lines $lef_first $lef_last {*}$layer_block]
  set stream [open $abstract_dir/$level.lef w]
  puts -nonewline $stream [join $lef_lines "\n"]
  close $stream
  puts "abstract: [expr {[llength $layer_block] - 1}] $reserved_layer rectangles in place of the whole layer"
}
