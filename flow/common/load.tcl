# one corner, or several for repair, each under its own name
proc read_libraries {corners} {
  global tech_lef sram_masters platform_dir lib_dir
  read_lef $tech_lef
  foreach lef [cell_lefs] {
    read_lef $lef
  }
  foreach master $sram_masters {
    read_lef $platform_dir/lef/$master.lef
  }
  foreach block [partition_blocks] {
    read_lef $::env(BLOCKS_DIR)/$block/abstract/$block.lef
  }

  set ::loaded_corners $corners
  set option {}
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }

  # cell libraries first, so that their ps and fF set the units
  foreach corner $corners {
    if {[llength $corners] > 1} {
      set option [list -corner $corner]
    }
    foreach lib [cell_libs $corner] {
      read_liberty {*}$option $lib
    }
    foreach master $sram_masters {
      read_liberty {*}$option $lib_dir/$master.lib
    }
    foreach block [partition_blocks] {
      read_liberty {*}$option $::env(BLOCKS_DIR)/$block/abstract/${block}_[string tolower $corner].lib
    }
  }
}

proc corner_option {corner} {
  if {[llength $::loaded_corners] > 1} {
    return [list -corner $corner]
  }
  return {}
}

# timing reports name each corner's scene
proc scene_option {corner} {
  if {[llength $::loaded_corners] > 1} {
    return [list -scenes $corner]
  }
  return {}
}

proc partition_blocks {} {
  if {[info exists ::partition_levels]} {
    return $::partition_levels
  }
  return {}
}

proc read_netlist {} {
  global level
  read_verilog $::env(NETLIST)
  link_design $level
}

proc read_stage {name} {
  global results_dir
  read_def $results_dir/$name.def
}

proc write_stage {name} {
  global results_dir
  write_def $results_dir/$name.def
  write_db $results_dir/$name.db
}

# the flow times shift paths in func mode, so scan_en must stay free of case analysis
proc read_flow_sdc {args} {
  global results_dir
  set keep_drivers [expr {[lsearch $args -no_driving_cells] < 0}]
  set source [open $::env(SDC_FILE)]
  set text [read $source]
  close $source
  set lines {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*set_case_analysis\s.*scan_en} $line]} {
      continue
    }
    if {!$keep_drivers && [regexp {^\s*set_driving_cell\s} $line]} {
      continue
    }
    lappend lines $line
  }
  set name [expr {$keep_drivers ? "flow.sdc" : "flow_no_drivers.sdc"}]
  set target [open $results_dir/$name w]
  puts $target [join $lines "\n"]
  close $target
  read_sdc $results_dir/$name
}

proc timing_setup {} {
  global platform_dir clock_wire_layer ocv_early ocv_late dont_use_cells
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  set_timing_derate -early -cell_delay $ocv_early
  set_timing_derate -late -cell_delay $ocv_late
  set_timing_derate -early -net_delay $ocv_early
  set_timing_derate -late -net_delay $ocv_late
  set_dont_use $dont_use_cells
}

proc routing_setup {} {
  global min_routing_layer max_routing_layer
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
}

proc repair_setup_margin {} {
  global repair_clk_period fallback_setup_margin
  set period [get_property [get_clocks clk] period]
  if {abs($period - $repair_clk_period) < 0.01} {
    puts [format "repair: clk timed at %.2f ps" $period]
    return 0
  }
  puts [format "repair: clk at %.2f ps, setup margin %d ps" $period $fallback_setup_margin]
  return $fallback_setup_margin
}
