set mode $::env(MODE)
set corner $::env(CORNER)
set signoff_dir $::env(SIGNOFF_DIR)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# libraries of the corner
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavor {LVT RVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $flavor $corner]
  }
}
set sram_masters {fakeram7_64x28 fakeram7_256x34}
foreach master $sram_masters {
  read_liberty $lib_dir/$master.lib
}

# each level's netlist as sign-off wrote it, linked from the top
foreach level {sch_channel sch_ingress sch_top} {
  read_verilog $signoff_dir/$level/layout/final.v
}
link_design sch_top

# extracted wires of every level, each partition copy under its own path
read_spef $signoff_dir/sch_top/parasitics/$corner.spef
foreach channel {0 1 2 3} {
  read_spef -path u_channel$channel $signoff_dir/sch_channel/parasitics/$corner.spef
}
read_spef -path u_ingress $signoff_dir/sch_ingress/parasitics/$corner.spef

# the top's constraints, with port budgets against the mean arrival of every register in the chip
set ::clock_tree_built 1
set sdc_file constraints/sch_top/$mode.sdc
if {[info exists ::env(REVISION)] && $::env(REVISION) ne "" && $mode eq "func"} {
  set sdc_file constraints/sch_top/func_$::env(REVISION).sdc
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# the partitions' own constraints give the SRAMs' typical-only views twice the derate, which the
# top's constraints cannot, since the top sees no SRAM
set_timing_derate -early 0.90 -cell_delay [get_lib_cells [lmap master $sram_masters { string cat */ $master }]]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells [lmap master $sram_masters { string cat */ $master }]]

# fault cases of the check
if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} {
  source $::env(EDIT)
}

proc region {pin_name} {
  if {[regexp {^(u_channel\d|u_ingress)/} $pin_name -> instance]} {
    return $instance
  }
  return top
}

# worst slack, total negative slack and failing endpoints by region
proc write_summary {file side} {
  set worst {}
  set total {}
  set failing {}
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {![string is double -strict $slack]} {
      continue
    }
    set name [region [get_full_name [get_property $path_end endpoint]]]
    if {![dict exists $worst $name]} {
      dict set worst $name $slack
      dict set total $name 0.0
      dict set failing $name 0
    }
    if {$slack < [dict get $worst $name]} {
      dict set worst $name $slack
    }
    if {$slack < 0} {
      dict incr failing $name
      dict set total $name [expr {[dict get $total $name] + $slack}]
    }
  }
  set lines [list "region\tworst_ps\ttns_ps\tfailing_endpoints"]
  foreach name [lsort [dict keys $worst]] {
    lappend lines [format "%s\t%.1f\t%.1f\t%d" $name [dict get $worst $name] [dict get $total $name] [dict get $failing $name]]
  }
  set out [open $file w]
  puts $out [join $lines "\n"]
  close $out
  return [join $lines "\n"]
}

set name ${mode}_$corner
puts "flat $name setup:\n[write_summary $out_dir/$name.setup.tsv max]"
puts "flat $name hold:\n[write_summary $out_dir/$name.hold.tsv min]"
report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins} -digits 1 > $out_dir/$name.setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap input_pins} -digits 1 > $out_dir/$name.hold.rpt
report_clock_skew -digits 1 > $out_dir/$name.skew.rpt
