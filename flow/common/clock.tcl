proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master isSequential] && ![string match ICG* [$master getName]]}]
}

proc clock_ports {} {
  set ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend ports [get_full_name $source]
    }
  }
  return $ports
}

# the port that reaches a pin through buffers, inverters and clock gates alone
proc clock_network_port {iterm} {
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
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$driver findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set iterm [$driver findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# the builder would put the SRAMs on a macro tree of their own, which clocks them far
# ahead of the registers, so their clock pins are taken off before it runs
proc detach_macro_clocks {} {
  global sram_masters
  set clocks [clock_ports]
  set detached {}
  foreach inst [block_instances] {
    if {[[$inst getMaster] getName] ni $sram_masters} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {[clock_network_port $iterm] ni $clocks} {
        continue
      }
      set net [$iterm getNet]
      lappend detached [list $iterm [$net getName]]
      $iterm disconnect
      puts "clock: [$inst getName]/[[$iterm getMTerm] getName] taken off [$net getName]"
    }
  }
  return $detached
}

proc iterm_location {iterm} {
  set box [[$iterm getInst] getBBox]
  set found [$iterm getAvgXY]
  if {[lindex $found 0]} {
    return [list [to_um [lindex $found 1]] [to_um [lindex $found 2]]]
  }
  return [list [to_um [$box xCenter]] [to_um [$box yCenter]]]
}

# nets of the built tree whose loads are registers, reached from the root through
# buffers and inverters only, so that no clock gate stands between root and leaf
proc register_leaf_nets {root_name} {
  set block [ord::get_db_block]
  set leaves {}
  set queue [list [$block findNet $root_name]]
  set seen {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_register $inst]} {
        incr registers
      } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
    if {$registers > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [iterm_location $iterm]
    }
  }
  return ""
}

# each detached pin joins the register leaf whose driver is nearest, so that the SRAM is clocked with
# the registers around it. The tree is built without the SRAMs' loads, and two SRAMs on one full leaf
# broke the clock slew limit at its far registers, so a leaf takes one SRAM at most
proc attach_macro_clocks {detached} {
  set taken {}
  foreach entry $detached {
    lassign $entry iterm root_name
    set leaves [register_leaf_nets $root_name]
    if {[llength $leaves] == 0} {
      error "clock: no register leaf under $root_name for [[$iterm getInst] getName]"
    }
    lassign [iterm_location $iterm] x y
    set best ""
    set best_distance 1e30
    foreach net $leaves {
      if {[$net getName] in $taken} {
        continue
      }
      set driver [net_driver_location $net]
      if {$driver eq ""} {
        continue
      }
      set distance [expr {abs([lindex $driver 0] - $x) + abs([lindex $driver 1] - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "clock: no free register leaf under $root_name for [[$iterm getInst] getName]"
    }
    $iterm connect $best
    lappend taken [$best getName]
    puts [format "clock: %s/%s on %s, driver %.1f um away" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [$best getName] $best_distance]
  }
}

# mean arrival at the registers, one figure per corner
proc clock_latencies {corners} {
  set latencies {}
  foreach corner $corners {
    dict set latencies $corner [mean_clock_arrival clk $corner]
  }
  return $latencies
}

proc read_latency_report {file} {
  set latencies {}
  set source [open $file]
  foreach line [split [read $source] "\n"] {
    if {[regexp {^latency_(\w+)_ps\s+(\S+)} $line -> corner value]} {
      dict set latencies [string toupper $corner] $value
    }
  }
  close $source
  return $latencies
}

proc write_latency_report {file latencies} {
  set out [open $file w]
  dict for {corner value} $latencies {
    puts $out [format "latency_%s_ps %.1f" [string tolower $corner] $value]
  }
  close $out
}

# rising-edge arrival at a pin, midway between early and late
proc pin_clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "clock: no rising arrival at $pin"
  }
  return [expr {($early + $late) / 2}]
}

# buffers in front of a set of clock loads until their arrival is as near the target as whole
# buffers allow; measure gives the arrival, and the first load pin places the buffers
proc delay_clock_loads {load_pins measure target buffer} {
  set step 20.0
  set added 0
  set arrival [{*}$measure]
  while {$added < 12 && $target - $arrival > $step / 2} {
    insert_buffer -load_pins $load_pins -buffer_cell $buffer -buffer_name clock_delay -net_name clock_delay
    incr added
    estimate_parasitics -placement
    set previous $arrival
    set arrival [{*}$measure]
    set step [expr {$arrival - $previous}]
  }
  return [list $added $arrival]
}

proc port_loads {port} {
  set loads {}
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $loads
}

# a block that matches another's insertion delay gets buffers right behind its clock port
proc pad_clock_root {target corner buffer} {
  estimate_parasitics -placement
  lassign [delay_clock_loads [port_loads clk] [list mean_clock_arrival clk $corner] $target $buffer] added latency
  puts [format "clock: %d buffers at the root, mean arrival %.1f ps at %s for a target of %.1f ps" \
    $added $latency $corner $target]
}

# a generated clock with its own port follows the mean arrival of its master's registers
proc follow_clock {port clock leader corner buffer} {
  estimate_parasitics -placement
  set target [mean_clock_arrival $leader $corner]
  lassign [delay_clock_loads [port_loads $port] [list mean_clock_arrival $clock $corner] $target $buffer] added latency
  puts [format "clock: %d buffers behind %s, mean arrival %.1f ps at %s against %.1f ps of %s" \
    $added $port $latency $corner $target $leader]
}

proc block_register_arrival {inst latencies corner} {
  return [expr {[pin_clock_arrival [$inst getName]/clk $corner] + [dict get $latencies $corner]}]
}

# each block's registers should see the clock with the top's own, which the tree builder judges
# from the views' clock tree paths alone; blocks that come early get buffers at their clock
# pin, and late ones are only reported
proc balance_block_clocks {corner buffer} {
  estimate_parasitics -placement
  set target [mean_clock_arrival clk $corner]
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
    set measure [list block_register_arrival $inst $latencies $corner]
    lassign [delay_clock_loads [list [$inst getName]/clk] $measure $target $buffer] added arrival
    puts [format "clock: %s registers at %.1f ps at %s, %d buffers added, top registers at %.1f ps" \
      [$inst getName] $arrival $corner $added $target]
  }
}
