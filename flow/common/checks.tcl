# a constraint whose objects match nothing is only a warning to the timer, so the
# warnings of the reading are kept and any such one stops the stage
proc read_checked_sdc {args} {
  utl::teeStringBegin
  set failed [catch {read_flow_sdc {*}$args} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error $message
  }
  set unmatched {}
  foreach line [split $log "\n"] {
    if {[regexp {^\[WARNING STA-\d+\]} $line] && [regexp {not found|no clock|nothing|empty} $line]} {
      lappend unmatched $line
    }
  }
  if {[llength $unmatched] > 0} {
    error "checks: [llength $unmatched] constraints match nothing, the first: [lindex $unmatched 0]"
  }
}

# the flow leaves scan_en free to time the shift paths, so the check sets its case again as the
# functional mode has it; an endpoint that a max delay bounds counts as constrained
proc check_constraints {} {
  set_case_analysis 0 [get_ports scan_en]
  set clocked [check_setup -verbose -no_clock -loops]
  set untimed {}
  foreach path_end [find_timing_paths -unconstrained -group_path_count 1000000 -endpoint_path_count 1] {
    if {[$path_end is_unconstrained]} {
      lappend untimed [get_full_name [get_property $path_end endpoint]]
    }
  }
  unset_case_analysis [get_ports scan_en]
  if {[llength $untimed] > 0} {
    error "checks: [llength $untimed] unconstrained endpoints, such as [lrange $untimed 0 4]"
  }
  if {!$clocked} {
    error "checks: registers without a clock or loops (check_setup above)"
  }
  puts "checks: every endpoint constrained"
}

# macros: fixed, not turned by 90 degrees, inside the core, pins on their tracks, apart
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set faults {}
  set placed {}
  foreach inst [block_instances] {
    set name [$inst getName]
    if {![$inst isFixed]} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
      continue
    }
    set orientation [$inst getOrient]
    if {$orientation ni {R0 MX MY R180}} {
      lappend faults "$name is turned to $orientation"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name at [rect_um $box] lies outside the core [rect_um $core]"
    }
    lassign [$inst getOrigin] x y
    if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
      lappend faults "$name at ([to_um $x], [to_um $y]) is off the manufacturing grid"
    }
    set off_track [macro_pins_off_track $inst]
    if {[llength $off_track] > 0} {
      lappend faults "$name has [llength $off_track] pins between tracks, such as [lindex $off_track 0]"
    }
    foreach other $placed {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
    lappend placed $inst
  }
  foreach fault $faults {
    puts "checks: macro $fault"
  }
  if {[llength $faults] > 0} {
    error "checks: [llength $faults] macro placement faults"
  }
  puts "checks: [llength $placed] macros fixed, inside the core and apart"
}

# the router reaches a pin only on a track of its layer
proc macro_pins_off_track {inst} {
  set block [ord::get_db_block]
  set off_track {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    set tracks [$block findTrackGrid $layer]
    if {$tracks eq "NULL"} {
      continue
    }
    set box [$iterm getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      set lines [$tracks getGridY]
    } else {
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      set lines [$tracks getGridX]
    }
    if {[lsearch -exact -integer $lines $centre] < 0} {
      lappend off_track [$mterm getName]
    }
  }
  return $off_track
}

# every supply pin on a supply net of its own kind
proc check_supply_pins {} {
  set open {}
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [$iterm getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      incr count
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    error "checks: [llength $open] of $count supply pins are not on a supply net of their kind, such as [lrange $open 0 4]"
  }
  puts "checks: $count supply pins connected"
}

proc check_grid {args} {
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$args} message]} {
      error "checks: the $net grid is cut into parts ($message)"
    }
  }
}

# before placement, when the grid can be checked without the cells on its rails
proc check_floorplan_stage {} {
  check_macros
  check_supply_pins
  check_grid -floorplanning
}

# once the scan chains are stitched, so that every scan input has a driver
proc check_placed_stage {} {
  check_macros
  check_supply_pins
  check_constraints
}
