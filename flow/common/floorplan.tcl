proc to_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc rect_um {rect} {
  return [list [to_um [$rect xMin]] [to_um [$rect yMin]] [to_um [$rect xMax]] [to_um [$rect yMax]]]
}

proc die_box {} {
  return [rect_um [[ord::get_db_block] getDieArea]]
}

proc core_box {} {
  return [rect_um [[ord::get_db_block] getCoreArea]]
}

proc instance_box {inst} {
  return [rect_um [$inst getBBox]]
}

proc block_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

proc port_names {args} {
  set except {}
  if {[lindex $args 0] eq "-except"} {
    set except [lindex $args 1]
    set args [lrange $args 2 end]
  }
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    if {$name in $except} {
      continue
    }
    if {$args eq {}} {
      lappend names $name
      continue
    }
    foreach pattern $args {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

# standard-cell area of the netlist with every flop already counted as its scan twin
proc netlist_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set scan [scan_master $master]
    if {$scan ne ""} {
      set master $scan
    }
    set area [expr {$area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  }
  return $area
}

proc netlist_macro_area {} {
  set area 0.0
  foreach inst [block_instances] {
    set master [$inst getMaster]
    set area [expr {$area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  }
  return $area
}

# the die and the signal pins of a released layout, in microns; every pin there stands in orientation N
proc read_released_layout {path} {
  set source [open $path]
  set units ""
  set die {}
  set pins {}
  set name ""
  while {[gets $source line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
      continue
    }
    if {[regexp {^DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $line -> width height]} {
      set die [list [expr {double($width) / $units}] [expr {double($height) / $units}]]
      continue
    }
    if {[regexp {^\s+- (\S+) \+ NET \S+ \+ DIRECTION \w+ \+ USE SIGNAL} $line -> name]} {
      continue
    }
    if {$name ne "" && [regexp {^\s+\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
      continue
    }
    if {$name ne "" && [regexp {^\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+) ;} $line -> x y orient]} {
      if {$orient ne "N"} {
        error "released layout: pin $name stands in orientation $orient"
      }
      dict set pins $name [list $layer \
        [expr {($x + ($x1 + $x2) / 2.0) / $units}] [expr {($y + ($y1 + $y2) / 2.0) / $units}] \
        [expr {double($x2 - $x1) / $units}] [expr {double($y2 - $y1) / $units}]]
      set name ""
    }
  }
  close $source
  if {$units eq "" || [llength $die] != 2 || [dict size $pins] == 0} {
    error "released layout: no UNITS, DIEAREA or signal pins in $path"
  }
  return [dict create die $die pins $pins]
}

# each signal pin where the released layout has it
proc keep_released_pins {path} {
  set pins [dict get [read_released_layout $path] pins]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    if {![dict exists $pins $name]} {
      error "released layout: no pin $name in $path"
    }
    lassign [dict get $pins $name] layer x y width height
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  }
  puts "pins: [dict size $pins] signal pins kept from $path"
}

proc make_outline {} {
  global core_margin site target_utilization tap_distance row_height
  set cell_area [netlist_cell_area]
  set macro_area [netlist_macro_area]

  # taps take one cell every tap_distance in every row
  set tap_share [expr {0.108 / (2.0 * $tap_distance)}]
  set core_area [expr {($cell_area + $macro_area) / ($target_utilization - $tap_share)}]
  lassign [level_outline $core_area] die_width die_height

  # a later release of the level keeps the outline of the one that it replaces
  if {[info exists ::env(OUTLINE_DEF)]} {
    lassign [dict get [read_released_layout $::env(OUTLINE_DEF)] die] die_width die_height
  }

  initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
  puts [format "outline: %.3f x %.3f um, standard cells %.1f um2, macros %.1f um2" \
    $die_width $die_height $cell_area $macro_area]
}

proc make_tracks_and_rows {} {
  global platform_dir
  source $platform_dir/openRoad/make_tracks.tcl
}

proc place_taps {} {
  global tap_master tap_distance macro_halo buffer_strip_density
  tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
  if {[info exists ::buffer_strips]} {
    foreach box $::buffer_strips {
      foreach piece [clear_of_taps $box] {
        create_blockage -region $piece -max_density $buffer_strip_density
      }
    }
  }
}

# check_placement rejects a fixed tap under any blockage, and a tap column can fall inside a
# strip once the outline moves, so the strip is cut one site clear of each column it crosses
proc clear_of_taps {box} {
  global tap_master site_width
  lassign $box x0 y0 x1 y1
  set columns {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $tap_master} {
      continue
    }
    lassign [instance_box $inst] tx0 ty0 tx1 ty1
    if {$tx1 > $x0 && $tx0 < $x1 && $ty1 > $y0 && $ty0 < $y1} {
      lappend columns [list [expr {$tx0 - $site_width}] [expr {$tx1 + $site_width}]]
    }
  }
  set pieces {}
  set left $x0
  foreach column [lsort -real -index 0 [lsort -unique $columns]] {
    lassign $column cut0 cut1
    if {$cut0 - $left >= 4 * $site_width} {
      lappend pieces [list $left $y0 $cut0 $y1]
    }
    set left [expr {max($left, $cut1)}]
  }
  if {$x1 - $left >= 4 * $site_width} {
    lappend pieces [list $left $y0 $x1 $y1]
  }
  return $pieces
}

# partial blockage beside a macro's pin side, kept half empty for hold buffers; it stops
# short of the row-end taps and is made once the taps are in
proc buffer_strip {inst side} {
  global buffer_strip_width macro_halo
  lassign [instance_box $inst] x0 y0 x1 y1
  lassign [core_box] cx0 cy0 cx1 cy1
  set clearance [expr {$macro_halo + 0.216}]
  switch $side {
    west {
      set box [list [expr {max($cx0, $x0 - $clearance - $buffer_strip_width)}] [expr {max($cy0, $y0 - $macro_halo)}] \
        [expr {$x0 - $clearance}] [expr {min($cy1, $y1 + $macro_halo)}]]
    }
    east {
      set box [list [expr {$x1 + $clearance}] [expr {max($cy0, $y0 - $macro_halo)}] \
        [expr {min($cx1, $x1 + $clearance + $buffer_strip_width)}] [expr {min($cy1, $y1 + $macro_halo)}]]
    }
  }
  lappend ::buffer_strips $box
}

# the nearest height at or below y that puts the macro's horizontal pins on their tracks,
# since the router reaches no pin between tracks
proc track_aligned_y {master y} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getDirection] eq "HORIZONTAL"} {
          set centre [expr {([$box yMin] + [$box yMax]) / 2}]
          set target [expr {round($y * $units) + $centre}]
          set best ""
          foreach track [[$block findTrackGrid $layer] getGridY] {
            if {$track <= $target} {
              set best $track
            }
          }
          return [expr {double($best - $centre) / $units}]
        }
      }
    }
  }
  return $y
}

proc place_block_macro {inst x y orientation} {
  set y [track_aligned_y [$inst getMaster] $y]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}
