set scope $::env(SCOPE)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
set sram_masters {fakeram7_64x28 fakeram7_256x34}
set partitions {u_channel0 u_channel1 u_channel2 u_channel3 u_ingress}

# limits (ps)
# a partition's port hold checks start at its own mean arrival with a minimum delay of 0, so the hold
# uncertainty is all they allow for the ingress and the channel being clocked apart
set limit_match 8.0
# registers on port paths must lie within 30 ps of the mean arrival that the top's port budgets count from
set limit_partition 30.0
set limit_cfg_clk 30.0
# an SRAM on a register leaf sees that leaf's arrival, so it may lead the partition's earliest register
# by no more than the hold uncertainty
set limit_sram_early 8.0

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc finite {text} {
  if {![string is double -strict $text] || [catch {expr {abs($text) < 1e6}} inside]} {
    return 0
  }
  return $inside
}

# min, mean, max and skew of a list of arrivals
proc spread {values} {
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list [llength $values] $low [expr {$total / [llength $values]}] $high [expr {$high - $low}]]
}

proc measure {} {
  global scope sram_masters
  set corner $::env(CORNER)
  set signoff_dir $::env(SIGNOFF_DIR)
  set tag "$scope $corner"

  # every input must be present before anything is read
  set levels [expr {$scope eq "flat" ? {sch_channel sch_ingress sch_top} : [list $scope]}]
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set libraries {}
  foreach flavor {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      lappend libraries $lib_dir/asap7sc7p5t_[format $group $flavor $corner]
    }
  }
  foreach master $sram_masters {
    lappend libraries $lib_dir/$master.lib
  }
  set inputs $libraries
  foreach level $levels {
    lappend inputs $signoff_dir/$level/layout/final.v $signoff_dir/$level/parasitics/$corner.spef
  }
  set sdc_file constraints/[expr {$scope eq "flat" ? "sch_top" : $scope}]/func.sdc
  lappend inputs $sdc_file
  foreach file $inputs {
    if {![file isfile $file]} {
      fail "$tag: missing $file"
    }
  }

  foreach library $libraries {
    read_liberty $library
  }
  foreach level $levels {
    read_verilog $signoff_dir/$level/layout/final.v
  }
  link_design [expr {$scope eq "flat" ? "sch_top" : $scope}]

  if {$scope eq "flat"} {
    read_spef $signoff_dir/sch_top/parasitics/$corner.spef
    foreach channel {0 1 2 3} {
      read_spef -path u_channel$channel $signoff_dir/sch_channel/parasitics/$corner.spef
    }
    read_spef -path u_ingress $signoff_dir/sch_ingress/parasitics/$corner.spef
  } else {
    read_spef $signoff_dir/$scope/parasitics/$corner.spef
  }

  # a partition is read as its timing view was written, with the clock port ideal, because the top's
  # tree drives the pin and the top adds the view's own arrival to the pin's
  set ::clock_tree_built 1
  if {$scope eq "flat"} {
    read_sdc $sdc_file
  } else {
    set source [open $sdc_file]
    set lines [lsearch -all -inline -not -regexp [split [read $source] "\n"] {^\s*set_driving_cell\s}]
    close $source
    set ideal_sdc $::env(OUT_DIR)/${scope}_$corner.sdc
    set target [open $ideal_sdc w]
    puts $target [join $lines "\n"]
    close $target
    read_sdc $ideal_sdc
  }
  set_propagated_clock [all_clocks]

  # fault cases of the check
  if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} {
    source $::env(EDIT)
  }

  set falling [all_registers -fall_clock [all_clocks] -edge_triggered -clock_pins]
  if {[llength $falling] > 0} {
    fail "$tag: [llength $falling] registers clocked on the falling edge, first [get_full_name [lindex $falling 0]]"
  }

  # arrival of the rising edge at every register and SRAM clock pin, midway between early and late
  set groups {}
  set pin_lines [list "pin\tgroup\tarrival_ps"]
  # spare flops of the ECO reserve have their clock pin tied low until a fix takes them into use
  set spare_flops 0
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {[regexp {(^|/)spare_c\d+_} $name]} {
      incr spare_flops
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      fail "$tag: $name is reached by [llength $clocks] clocks"
    }
    set clock [get_name [lindex $clocks 0]]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![finite $early] || ![finite $late]} {
      fail "$tag: no clock arrival at $name ($early, $late)"
    }
    set arrival [expr {($early + $late) / 2}]

    set kind [expr {[get_property [$pin instance] ref_name] in $sram_masters ? "srams" : "registers"}]
    if {$scope ne "flat"} {
      set group $kind
    } elseif {[regexp {^(u_channel\d|u_ingress)/} $name -> instance]} {
      set group "$instance $kind"
    } else {
      set group "top $clock"
    }
    dict lappend groups $group $arrival
    lappend pin_lines [format "%s\t%s\t%.2f" $name $group $arrival]
  }

  if {$spare_flops > 0} {
    puts "$tag: $spare_flops spare flops with their clock pin tied off are left out"
  }

  set out [open $::env(OUT_DIR)/${scope}_$corner.pins.tsv w]
  puts $out [join $pin_lines "\n"]
  close $out

  set expected [expr {$scope eq "flat" ? {{top clk} {top cfg_clk}} : {registers srams}}]
  if {$scope eq "flat"} {
    foreach instance $::partitions {
      lappend expected "$instance registers" "$instance srams"
    }
  }
  foreach group $expected {
    if {![dict exists $groups $group]} {
      fail "$tag: no clock pins in group $group"
    }
  }
  foreach group [dict keys $groups] {
    if {$group ni $expected} {
      fail "$tag: [llength [dict get $groups $group]] clock pins in the unexpected group $group"
    }
  }

  set lines [list "scope\tgroup\tcount\tmin_ps\tmean_ps\tmax_ps\tskew_ps"]
  foreach group $expected {
    lassign [spread [dict get $groups $group]] count low mean high skew
    lappend lines [format "%s\t%s\t%d\t%.1f\t%.1f\t%.1f\t%.1f" $scope $group $count $low $mean $high $skew]
  }
  set out [open $::env(OUT_DIR)/${scope}_$corner.tsv w]
  puts $out [join $lines "\n"]
  close $out
  puts [join $lines "\n"]
}

# group rows of one measured scope, as {group {count min mean max skew}}
proc read_groups {file tag} {
  if {![file isfile $file]} {
    lappend ::failures "$tag: missing $file"
    return {}
  }
  set source [open $file]
  set rows [lrange [split [string trim [read $source]] "\n"] 1 end]
  close $source
  set groups {}
  foreach row $rows {
    set fields [split $row "\t"]
    if {[llength $fields] != 7} {
      lappend ::failures "$tag: cannot parse the row ([join $fields { }]) of $file"
      continue
    }
    set figures [lrange $fields 2 end]
    set parsed 1
    foreach figure $figures {
      if {![finite $figure]} {
        lappend ::failures "$tag [lindex $fields 1]: cannot parse $figure in $file"
        set parsed 0
      }
    }
    if {!$parsed} {
      continue
    }
    if {[lindex $figures 0] < 1} {
      lappend ::failures "$tag [lindex $fields 1]: empty group in $file"
      continue
    }
    dict set groups [lindex $fields 1] $figures
  }
  return $groups
}

# a scope whose file is missing or unreadable has been reported already
proc figure {groups group index tag} {
  if {![dict exists $groups $group]} {
    if {[dict size $groups] > 0 && "$tag $group: group missing" ni $::failures} {
      lappend ::failures "$tag $group: group missing"
    }
    return ""
  }
  return [lindex [dict get $groups $group] $index]
}

# one limit: difference of two figures against a bound, with the sign that counts
proc judge {tag label value reference bound sense} {
  if {$value eq "" || $reference eq ""} {
    return
  }
  set difference [expr {$value - $reference}]
  set miss [switch $sense {
    both { expr {abs($difference) > $bound} }
    below { expr {$difference < -$bound} }
  }]
  set line [format "%s %s: %.1f ps against %.1f ps, %+.1f ps (limit %s%.0f ps)" $tag $label $value $reference \
    $difference [expr {$sense eq "both" ? "+/-" : "-"}] $bound]
  if {$miss} {
    lappend ::failures $line
  } else {
    lappend ::passes $line
  }
}

proc check {} {
  global out_dir partitions limit_match limit_partition limit_cfg_clk limit_sram_early
  set ::failures {}
  set ::passes {}
  set scopes {sch_channel sch_ingress flat}
  if {[llength $::env(CORNERS)] == 0} {
    fail "no corner to check"
  }
  foreach corner $::env(CORNERS) {
    set all {}
    set lines [list "scope\tgroup\tcount\tmin_ps\tmean_ps\tmax_ps\tskew_ps"]
    foreach scope $scopes {
      set groups [read_groups $out_dir/${scope}_$corner.tsv $corner]
      dict set all $scope $groups
      dict for {group figures} $groups {
        lappend lines [join [list $scope $group {*}$figures] "\t"]
      }
    }
    set out [open $out_dir/$corner.tsv w]
    puts $out [join $lines "\n"]
    close $out
    puts "clock arrival at $corner (ps)"
    foreach line $lines {
      puts [format "%-12s %-22s %6s %8s %8s %8s %8s" {*}[split $line "\t"]]
    }

    set channel [dict get $all sch_channel]
    set ingress [dict get $all sch_ingress]
    set flat [dict get $all flat]

    # (a) ingress against channel, each alone
    judge $corner "sch_ingress registers mean against sch_channel" [figure $ingress registers 2 $corner] \
      [figure $channel registers 2 $corner] $limit_match both

    # (b) each partition against the top's own clk registers
    set top_mean [figure $flat "top clk" 2 $corner]
    foreach instance $partitions {
      judge $corner "$instance registers mean against top clk" [figure $flat "$instance registers" 2 $corner] \
        $top_mean $limit_partition both
    }

    # (c) cfg_clk against clk; the register block holds no clk register, so the top's own stand for it
    judge $corner "top cfg_clk mean against top clk" [figure $flat "top cfg_clk" 2 $corner] $top_mean $limit_cfg_clk both

    # (d) no SRAM ahead of the registers of its partition
    set sram_checks [list sch_channel $channel "" sch_ingress $ingress ""]
    foreach instance $partitions {
      lappend sram_checks $instance $flat "$instance "
    }
    foreach {name groups prefix} $sram_checks {
      judge $corner "$name srams earliest against earliest register" [figure $groups "${prefix}srams" 1 $corner] \
        [figure $groups "${prefix}registers" 1 $corner] $limit_sram_early below
    }
  }
  foreach line $::passes {
    puts "PASS $line"
  }
  foreach line $::failures {
    puts "FAIL $line"
  }
  if {[llength $::failures] > 0} {
    exit 1
  }
}

if {$scope eq "check"} {
  check
} elseif {$scope in {sch_channel sch_ingress flat}} {
  measure
} else {
  fail "unknown scope $scope"
}
