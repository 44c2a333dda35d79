# DFFHQN and DFFLQN have scan twins with the same drive and threshold flavor
proc scan_master {master} {
  set name [$master getName]
  if {![regexp {^DFF([HL])QNx(\d+)_(ASAP7_75t_\w+)$} $name -> edge drive suffix]} {
    return ""
  }
  return [[ord::get_db] findMaster SDF${edge}x${drive}_$suffix]
}

proc scan_enable_net {} {
  return [[[ord::get_db_block] findBTerm scan_en] getNet]
}

# the masters differ in pin count, so each flop is rebuilt under its own name
proc scan_swap {} {
  set block [ord::get_db_block]
  set enable [scan_enable_net]
  set swapped 0
  set unmapped {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} {
      continue
    }
    set scan [scan_master $master]
    if {$scan eq ""} {
      if {![string match ICG* [$master getName]] && ![string match SDF* [$master getName]]} {
        lappend unmapped "[$inst getName] ([$master getName])"
      }
      continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    set placement [$inst getPlacementStatus]
    set origin [$inst getOrigin]
    set orientation [$inst getOrient]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable
    if {$placement ne "NONE" && $placement ne "UNPLACED"} {
      $scan_inst setOrient $orientation
      $scan_inst setOrigin {*}$origin
      $scan_inst setPlacementStatus $placement
    }
    incr swapped
  }
  puts "scan: $swapped flops swapped to scan flops"
  if {[llength $unmapped] > 0} {
    error "scan: flops without a scan twin: [lrange $unmapped 0 9]"
  }
  return $swapped
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# walks back from a clock pin through buffers, inverters and clock gates to a port
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set iterm $input
  }
  return ""
}

proc instance_centre {inst} {
  lassign [instance_box $inst] x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# serpentine order through even columns, so that a chain starts and ends on the same edge
proc location_order {flops columns} {
  set points {}
  foreach flop $flops {
    lappend points [list $flop {*}[instance_centre $flop]]
  }
  set points [lsort -real -index 1 $points]
  set count [llength $points]
  set ordered {}
  for {set column 0} {$column < $columns} {incr column} {
    set first [expr {$column * $count / $columns}]
    set last [expr {($column + 1) * $count / $columns - 1}]
    set slice [lsort -real -index 2 [lrange $points $first $last]]
    if {$column % 2 == 0} {
      set slice [lreverse $slice]
    }
    foreach point $slice {
      lappend ordered [lindex $point 0]
    }
  }
  return $ordered
}

# the flop that a flop feeds, directly or through a buffer or inverter, since QN outputs
# often reach the next stage through an inverter
proc driven_flop {flop} {
  set nets [list [[$flop findITerm QN] getNet]]
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "D" && [string match SDF* $master]} {
          return $inst
        }
        if {$pin eq "A" && [regexp {^(BUF|INV)} $master]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  return ""
}

# a synchronizer's first stage goes straight ahead of its second, so it never ends a chain
proc keep_synchronizers_paired {order pattern} {
  if {$pattern eq ""} {
    return $order
  }
  set firsts {}
  foreach flop $order {
    if {[string match $pattern [$flop getName]]} {
      set second [driven_flop $flop]
      if {$second eq "" || [lsearch -exact $order $second] < 0} {
        error "scan: synchronizer stage [$flop getName] has no second stage in its chain"
      }
      dict set firsts $second $flop
    }
  }
  set paired {}
  foreach flop $order {
    if {[string match $pattern [$flop getName]]} {
      continue
    }
    if {[dict exists $firsts $flop]} {
      lappend paired [dict get $firsts $flop]
    }
    lappend paired $flop
  }
  return $paired
}

# frees scan_out from the scan_in feed-through that the netlist carries
proc release_scan_port {index} {
  set block [ord::get_db_block]
  set in_bterm [$block findBTerm "scan_in\[$index\]"]
  set out_bterm [$block findBTerm "scan_out\[$index\]"]
  set in_net [$in_bterm getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set out_net [$out_bterm getNet]
    if {$out_net eq $in_net} {
      $out_bterm disconnect
      break
    }
    set driver ""
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set feed [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    $out_bterm disconnect
    if {[llength [$out_net getITerms]] == 0} {
      odb::dbNet_destroy $out_net
    }
    if {$feed eq $in_net} {
      break
    }
    $out_bterm connect $feed
  }
  return [list $in_net $out_bterm]
}

proc connect_chain {index order} {
  set block [ord::get_db_block]
  lassign [release_scan_port $index] previous out_bterm
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${index}_[$flop getName]"]
      $output connect $previous
    }
  }
  $out_bterm connect $previous
}

# chains is a list of {index clock_port}; flops of each clock share its chains by location
proc scan_stitch {chains {synchronizer_pattern ""}} {
  set domains {}
  foreach flop [scan_flops] {
    set clock [clock_source [$flop findITerm CLK]]
    if {$clock eq ""} {
      error "scan: no clock port found for [$flop getName]"
    }
    dict lappend domains $clock $flop
  }
  set report {}
  foreach clock [dict keys $domains] {
    set indexes {}
    foreach chain $chains {
      if {[lindex $chain 1] eq $clock} {
        lappend indexes [lindex $chain 0]
      }
    }
    if {[llength $indexes] == 0} {
      error "scan: flops on $clock but no chain for it"
    }
    set flops [dict get $domains $clock]
    # falling-edge flops lead the first chain, so no lockup latch is needed
    set falling {}
    set rising {}
    foreach flop $flops {
      if {[string match SDFL* [[$flop getMaster] getName]]} {
        lappend falling $flop
      } else {
        lappend rising $flop
      }
    }
    set order [location_order $rising [expr {2 * [llength $indexes]}]]
    set order [keep_synchronizers_paired [concat $falling $order] $synchronizer_pattern]
    set count [llength $order]
    set chain_count [llength $indexes]
    set first 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
      set last [expr {($chain + 1) * $count / $chain_count - 1}]
      while {$last < $count - 1 && $synchronizer_pattern ne "" && [string match $synchronizer_pattern [[lindex $order $last] getName]]} {
        incr last
      }
      set members [lrange $order $first $last]
      set first [expr {$last + 1}]
      set index [lindex $indexes $chain]
      connect_chain $index $members
      lappend report [list $index $clock [llength $members]]
    }
  }
  foreach line [lsort -integer -index 0 $report] {
    puts [format "scan: chain %d on %s has %d flops" {*}$line]
  }
  return $report
}
