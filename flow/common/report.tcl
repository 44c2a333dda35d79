# cells, taps and macros, fill left out
proc placed_area {} {
  set cells 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set cells [expr {$cells + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  }
  return $cells
}

proc placed_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      incr count
    }
  }
  return $count
}

proc utilization {} {
  lassign [core_box] x0 y0 x1 y1
  return [expr {100.0 * [placed_area] / (($x1 - $x0) * ($y1 - $y0))}]
}

# share of logic cells in SLVT, which the specification caps
proc slvt_share {} {
  set logic 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    incr logic
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [expr {$logic == 0 ? 0.0 : 100.0 * $slvt / $logic}]
}

proc report_floorplan {stage} {
  global results_dir
  lassign [die_box] dx0 dy0 dx1 dy1
  lassign [core_box] cx0 cy0 cx1 cy1
  set out [open $results_dir/reports/$stage.floorplan.txt w]
  puts $out [format "die %.3f x %.3f um" [expr {$dx1 - $dx0}] [expr {$dy1 - $dy0}]]
  puts $out [format "core %.3f x %.3f um" [expr {$cx1 - $cx0}] [expr {$cy1 - $cy0}]]
  puts $out [format "utilization %.1f %%" [utilization]]
  foreach inst [block_instances] {
    puts $out [format "macro %s %s at %s %s" [$inst getName] [[$inst getMaster] getName] \
      [instance_box $inst] [$inst getOrient]]
  }
  close $out
  puts [format "%s: utilization %.1f %%" $stage [utilization]]
}

proc path_depth {path_end} {
  set depth 0
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set inst [get_property $pin full_name]
    regsub {/[^/]+$} $inst {} inst
    if {$inst ne $previous} {
      incr depth
      set previous $inst
    }
  }
  return [expr {max(0, $depth - 2)}]
}

# worst setup ends: start, end, slack and the number of cells between them
proc report_worst_paths {file count} {
  set out [open $file w]
  puts $out "slack_ps\tdepth\tstart\tend"
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $path_end slack]
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    puts $out [format "%.1f\t%d\t%s\t%s" $slack [path_depth $path_end] $start $end]
  }
  close $out
}

proc negative_slack_sum {side corner} {
  set total 0.0
  foreach path_end [find_timing_paths -path_delay $side {*}[scene_option $corner] -slack_max 0 \
      -group_path_count 100000 -endpoint_path_count 1] {
    set total [expr {$total + [get_property $path_end slack]}]
  }
  return $total
}

proc report_timing_stage {stage} {
  global results_dir loaded_corners
  set reports $results_dir/reports
  set wns [worst_slack max]
  set tns [sta::total_negative_slack_cmd max]
  set metrics [open $reports/$stage.timing.txt w]
  puts $metrics [format "wns_ps %.1f" [expr {min(0.0, $wns)}]]
  puts $metrics [format "worst_slack_ps %.1f" $wns]
  puts $metrics [format "tns_ps %.1f" $tns]
  if {[llength $loaded_corners] > 1} {
    foreach corner $loaded_corners {
      set name [string tolower $corner]
      puts $metrics [format "setup_%s_ps %.1f" $name [worst_slack max $corner]]
      puts $metrics [format "setup_tns_%s_ps %.1f" $name [negative_slack_sum max $corner]]
      puts $metrics [format "hold_%s_ps %.1f" $name [worst_slack min $corner]]
      puts $metrics [format "hold_tns_%s_ps %.1f" $name [negative_slack_sum min $corner]]
    }
  }
  lassign [die_box] x0 y0 x1 y1
  puts $metrics [format "die_area_um2 %.1f" [expr {($x1 - $x0) * ($y1 - $y0)}]]
  puts $metrics [format "placed_area_um2 %.1f" [placed_area]]
  puts $metrics [format "utilization_pct %.1f" [utilization]]
  puts $metrics [format "instances %d" [placed_count]]
  puts $metrics [format "slvt_pct %.1f" [slvt_share]]
  close $metrics
  puts [format "%s: worst slack %.1f ps, tns %.1f ps, utilization %.1f %%" $stage $wns $tns [utilization]]
  foreach corner $loaded_corners {
    set name [expr {[llength $loaded_corners] > 1 ? "_[string tolower $corner]" : ""}]
    set option [scene_option $corner]
    report_checks -path_delay max {*}$option -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/$stage.setup$name.rpt
    report_checks -path_delay min {*}$option -group_path_count 5 -digits 1 > $reports/$stage.hold$name.rpt
  }
  report_worst_paths $reports/$stage.paths.tsv 50
  report_design_area > $reports/$stage.area.rpt
}

# mean register arrival for blocks that match this one, and skew at each corner
proc report_clock_tree {stage} {
  global results_dir loaded_corners
  set reports $results_dir/reports
  set latencies [clock_latencies $loaded_corners]
  write_latency_report $reports/$stage.clock.txt $latencies
  dict for {corner value} $latencies {
    puts [format "%s: mean clock arrival %.1f ps at %s" $stage $value $corner]
  }
  if {[llength [partition_blocks]] > 0} {
    report_block_clocks $reports/$stage.blocks.txt
  }
  set out [open $reports/$stage.skew.rpt w]
  foreach corner $loaded_corners {
    set option [scene_option $corner]
    with_output_to_variable setup {report_clock_skew {*}$option -digits 1}
    with_output_to_variable hold {report_clock_skew -hold {*}$option -digits 1}
    puts $out "corner $corner\n$setup\n$hold"
  }
  close $out
}

proc worst_slack {side {corner ""}} {
  set option {}
  if {$corner ne ""} {
    set option [scene_option $corner]
  }
  set worst [lindex [find_timing_paths -path_delay $side {*}$option -group_path_count 1 -sort_by_slack] 0]
  if {$worst eq ""} {
    return 0.0
  }
  return [get_property $worst slack]
}

proc stage_slacks {} {
  return [list [worst_slack max] [worst_slack min]]
}

# markers of the router's own check, one "violation type" line each
proc drc_marker_count {file} {
  if {![file exists $file]} {
    return 0
  }
  set source [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $source]]
  close $source
  return $count
}

# tracks over the derated capacity, summed over the gcell edges of the congestion report
proc overflow_tracks {file} {
  if {![file exists $file]} {
    return 0
  }
  set source [open $file]
  set total 0
  foreach {match value} [regexp -all -inline {congestion:(\d+)} [read $source]] {
    incr total $value
  }
  close $source
  return $total
}

proc write_global_route_report {file setup hold overflow} {
  set out [open $file w]
  puts $out [format "setup_ps %.1f" $setup]
  puts $out [format "hold_ps %.1f" $hold]
  puts $out [format "overflow_tracks %d" $overflow]
  close $out
  puts [format "global route: setup %.1f ps, hold %.1f ps, overflow %d tracks" $setup $hold $overflow]
}

# clock pin and register arrival of each partition against the top's own registers
proc report_block_clocks {file} {
  global loaded_corners
  set out [open $file w]
  puts $out "instance\tcorner\tpin_ps\tregisters_ps\ttop_registers_ps"
  foreach inst [block_instances] {
    set master [[$inst getMaster] getName]
    if {$master ni [partition_blocks]} {
      continue
    }
    set latencies {}
    foreach suffix {ss ff} {
      set latencies [dict merge $latencies \
        [read_latency_report $::env(BLOCKS_DIR)/$master/abstract/${master}_$suffix.clock.txt]]
    }
    foreach corner $loaded_corners {
      puts $out [format "%s\t%s\t%.1f\t%.1f\t%.1f" [$inst getName] $corner \
        [pin_clock_arrival [$inst getName]/clk $corner] [block_register_arrival $inst $latencies $corner] \
        [mean_clock_arrival clk $corner]]
    }
  }
  close $out
}
