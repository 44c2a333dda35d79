set level $::env(LEVEL)
set revision $::env(REVISION)
set mode $::env(MODE)
set sdc_file $::env(SDC)
set netlist $::env(NETLIST)
set spef $::env(SPEF)
set out_dir $::env(OUT_DIR)
set helper /opt/signoff/sdc.tcl
set corners {SS FF}
set corner_names {SS "SS, 0.63 V, 100 C" FF "FF, 0.77 V, 0 C"}
file mkdir $out_dir

foreach file [list $sdc_file $netlist $spef $helper] {
  if {![file isfile $file]} {
    error "missing $file"
  }
}

# both corners in one session, as the layout flow times the final database
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
define_corners {*}$corners
foreach corner $corners {
  foreach flavor {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $group $flavor $corner]
    }
  }
  foreach master {fakeram7_64x28 fakeram7_256x34} {
    read_liberty -corner $corner $lib_dir/$master.lib
  }
  if {$level eq "sch_top"} {
    foreach block {sch_channel sch_ingress} {
      read_liberty -corner $corner $::env(BLOCKS_DIR)/$block/abstract/${block}_[string tolower $corner].lib
    }
  }
}
read_verilog $netlist
link_design $level

# The project's constraints run in an interpreter of their own. Queries go to the timer, and every
# constraint is recorded with its line in the file before the timer applies it. A command that is
# neither stops the run, so nothing can be dropped unseen.
set records {}
# the timer reads its caller's command text as a list, so these bodies avoid {*}
proc record_constraint {verb place arguments} {
  lappend ::records [list $verb {*}$place $arguments]
  uplevel #0 [linsert $arguments 0 $verb]
}

set constraint_verbs {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
  set_propagated_clock set_clock_groups set_timing_derate set_case_analysis set_disable_timing
  set_driving_cell set_input_transition set_load set_input_delay set_output_delay
  set_max_delay set_min_delay set_false_path set_multicycle_path
  set_max_transition set_max_capacitance set_max_fanout
}
set reader [interp create]
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks
               all_registers at_mean_arrival mean_clock_arrival} {
  interp alias $reader $query {} $query
}
interp alias $reader record_constraint {} record_constraint
$reader eval [list set helper $helper]
$reader eval [list set constraint_verbs $constraint_verbs]
$reader eval {
  # the outermost statement of the innermost file, so that a constraint made by a proc of the file
  # takes the line of the call
  proc statement_place {} {
    set place {{} 0}
    for {set depth [expr {[info frame] - 1}]} {$depth > 0} {incr depth -1} {
      set frame [info frame $depth]
      if {[dict get $frame type] ne "source"} {
        continue
      }
      set file [file normalize [dict get $frame file]]
      if {[lindex $place 0] ni [list {} $file]} {
        break
      }
      set place [list $file [dict get $frame line]]
    }
    return $place
  }
  foreach verb $constraint_verbs {
    proc $verb {args} "record_constraint $verb \[statement_place\] \$args"
  }

  # the helper is loaded once, in the timer
  rename source builtin_source
  proc source {file} {
    global helper
    if {[file normalize $file] eq $helper} {
      return
    }
    uplevel 1 [list builtin_source $file]
  }
}

# Read in the flow's order, after the tree and before the wires, so that the port delays refer to
# the same register as in the flow's final reports.
source $helper
set ::clock_tree_built 1

# The helper finds macros through the layout database, which this timer lacks, so it would count the
# partitions' clock pins as registers and pick another reference register at the top than the flow.
# The macros are therefore named from their Liberty views, as the router's own procs do.
if {[info commands ::ord::get_db] eq ""} {
  proc ::clock_arrival::macros {} {
    set names {}
    foreach inst [get_cells -hierarchical *] {
      if {[get_property $inst is_macro]} {
        lappend names [get_property $inst ref_name]
      }
    }
    return [lsort -unique $names]
  }
}
if {[catch {$reader eval [list source $sdc_file]} message]} {
  error "$sdc_file: $message\n[$reader eval {set errorInfo}]"
}
foreach corner $corners {
  read_spef -corner $corner $spef
}

# register that each clock's port delays refer to
set reference {}
foreach record $records {
  lassign $record verb file line arguments
  set at [lsearch -exact $arguments -reference_pin]
  if {$verb ni {set_input_delay set_output_delay} || $at < 0} {
    continue
  }
  set clock [lindex $arguments [expr {[lsearch -exact $arguments -clock] + 1}]]
  set pin [get_full_name [lindex $arguments $at+1]]
  if {[dict exists $reference $clock] && [dict get $reference $clock] ne $pin} {
    error "$clock refers to both [dict get $reference $clock] and $pin"
  }
  dict set reference $clock $pin
}

# early and late arrival of the rising edge at that register, and the mean over all registers
set arrival {}
dict for {clock pin} $reference {
  set rise [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
  foreach corner $corners {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 [get_pins $pin]]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.eE+\]+):(\[-0-9.eE+\]+)" $text -> early late]} {
      error "no arrival of $clock at $pin at $corner:\n$text"
    }
    dict set arrival $clock $corner [list [expr {$early - $rise}] [expr {$late - $rise}] \
      [mean_clock_arrival $clock $corner]]
  }
}

# the constraints as the timer holds them, to compare against
write_sdc -no_timestamp -digits 4 $out_dir/$mode.timer.sdc

# worst paths under the project's own constraints, where the flow's reports have no figure; the flow
# reads the functional constraints without case analysis on scan_en, so that it times the shift paths
if {$mode eq "func"} {
  foreach record $records {
    lassign $record verb file line arguments
    if {$verb eq "set_case_analysis" && [get_full_name [lindex $arguments end]] eq "scan_en"} {
      unset_case_analysis [lindex $arguments end]
    }
  }
}
set table [open $out_dir/$mode.reference.tsv w]
puts $table "corner\tcheck\tslack_ps\tstartpoint\tendpoint"
foreach corner $corners {
  foreach {side check} {max setup min hold} {
    set path [lindex [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack] 0]
    puts $table [format "%s\t%s\t%.2f\t%s\t%s" $corner $check [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $table

proc number {value {digits 4}} {
  if {![string is double -strict $value] || [string is integer -strict $value]} {
    return $value
  }
  set text [format %.${digits}f $value]
  return [string trimright [string trimright $text 0] .]
}

proc object_kind {value} {
  if {![llength $value]} {
    return ""
  }
  set kinds {}
  foreach item $value {
    if {![regexp {^_[0-9a-f]+_p_(\w+)$} $item -> kind]} {
      return ""
    }
    lappend kinds $kind
  }
  if {[llength [lsort -unique $kinds]] > 1} {
    error "mixed objects in one argument: $value"
  }
  return [lindex $kinds 0]
}

# whole buses as name[*]
proc port_names {ports} {
  set names [lmap port $ports { get_full_name $port }]
  set buses {}
  foreach name $names {
    if {[regexp {^(.+)\[\d+\]$} $name -> base]} {
      dict incr buses $base
    }
  }
  set kept {}
  set written {}
  foreach name $names {
    if {[regexp {^(.+)\[\d+\]$} $name -> base]
        && [dict get $buses $base] == [llength [get_ports -quiet "$base\[*\]"]]} {
      if {$base ni $written} {
        lappend written $base
        lappend kept "$base\[*\]"
      }
      continue
    }
    lappend kept $name
  }
  return $kept
}

proc same_names {left right} {
  expr {[lsort [lmap item $left { get_full_name $item }]] eq [lsort [lmap item $right { get_full_name $item }]]}
}

proc braced {names} {
  if {[llength $names] == 1 && [regexp {^[A-Za-z_][A-Za-z0-9_]*$} [lindex $names 0]]} {
    return [lindex $names 0]
  }
  return "{[join $names]}"
}

# clocks that stand at the registers take the same uncertainties and exceptions as their own
proc object_text {kind value verb} {
  global reference
  switch $kind {
    Port {
      if {[same_names $value [all_inputs]]} {
        return {[all_inputs]}
      }
      if {[same_names $value [all_outputs]]} {
        return {[all_outputs]}
      }
      return "\[get_ports [braced [port_names $value]]\]"
    }
    Pin {
      return "\[get_pins [braced [lmap pin $value { get_full_name $pin }]]\]"
    }
    Instance {
      return "\[get_cells [braced [lmap cell $value { get_full_name $cell }]]\]"
    }
    Net {
      return "\[get_nets [braced [lmap net $value { get_full_name $net }]]\]"
    }
    LibertyCell {
      return "\[get_lib_cells [braced [lsort -unique [lmap cell $value { string cat */ [get_name $cell] }]]]\]"
    }
    Clock {
      set names {}
      foreach clock $value {
        lappend names [get_name $clock]
        if {$verb ni {create_clock create_generated_clock set_propagated_clock}
            && [dict exists $reference [get_name $clock]]} {
          lappend names [get_name $clock]_registers
        }
      }
      return "\[get_clocks [braced $names]\]"
    }
  }
  error "no text for $kind objects"
}

proc constraint_text {verb arguments} {
  if {$verb in {set_input_delay set_output_delay}} {
    set at [lsearch -exact $arguments -reference_pin]
    if {$at >= 0} {
      set arguments [lreplace $arguments $at $at+1]
      set at [lsearch -exact $arguments -clock]
      lset arguments $at+1 [lindex $arguments $at+1]_registers
    }
  }
  set words [list $verb]
  foreach value $arguments {
    set kind [object_kind $value]
    if {$kind ne ""} {
      lappend words [object_text $kind $value $verb]
    } elseif {[llength $value] > 1} {
      lappend words "{[join [lmap item $value { number $item }]]}"
    } else {
      lappend words [number $value]
    }
  }
  return [join $words]
}

# comment lines of each file, keyed by the line of the statement that follows them
proc comment_blocks {file} {
  set source [open $file]
  set lines [split [read $source] "\n"]
  close $source
  set blocks {}
  set block {}
  set number 0
  set previous ""
  foreach line $lines {
    incr number
    set text [string trim $line]
    if {[string match #* $text]} {
      lappend block $text
      continue
    }
    if {$previous eq "" && $text ne "" && ![llength $block]} {
      dict set blocks [file normalize $file] $number {}
    }
    set previous $text
    # a comment on how the file is read stays behind with the control flow it explains
    if {[llength $block] && $text ne "" && ![regexp {^if\s} $text]} {
      dict set blocks [file normalize $file] $number $block
    }
    set block {}
  }
  return $blocks
}

set comments {}
foreach file [lsort -unique [lmap record $records { lindex $record 1 }]] {
  set comments [dict merge $comments [comment_blocks $file]]
}

# a comment block is written before the first constraint at or after its statement
proc pending_comments {file line} {
  global comments written_comments
  set found {}
  if {![dict exists $comments $file]} {
    return {}
  }
  dict for {number block} [dict get $comments $file] {
    if {$number <= $line && ![dict exists $written_comments $file,$number]} {
      dict set written_comments $file,$number 1
      lappend found $block
    }
  }
  return $found
}

set last_clock [lindex [lsearch -all -regexp [lmap record $records { lindex $record 0 }] {^create_(generated_)?clock$}] end]
set real_clocks [lmap clock [all_clocks] { get_name $clock }]

foreach corner $corners {
  set suffix [string tolower $corner]
  set written_comments {}
  set lines {}
  lappend lines "# generated by scripts/handoff_sdc.tcl from $sdc_file, do not edit"
  lappend lines "# database of $revision: $netlist and $spef"
  lappend lines "# corner [dict get $corner_names $corner], times in ps and capacitances in fF"
  dict for {clock pin} $reference {
    lassign [dict get $arrival $clock $corner] early late mean
    lappend lines "# ${clock}_registers stands for the block's mean clock arrival at its registers at $corner, which is\
      [format %.3f $mean] ps for $clock." \
      "# Its latencies are the early and late arrival at $pin, the register\
      nearest that mean," "# from which the project's port budgets count."
  }
  lappend lines "" "set_units -time ps -capacitance fF"

  set index 0
  foreach record $records {
    lassign $record verb file line arguments
    foreach block [pending_comments $file $line] {
      lappend lines "" {*}$block
    }
    lappend lines [constraint_text $verb $arguments]

    if {$index == $last_clock} {
      lappend lines "" "# the block's clocks come through its built tree, and the port delays count from their arrival at the registers"
      lappend lines "set_propagated_clock \[get_clocks [braced $real_clocks]\]"
      dict for {clock pin} $reference {
        set period [get_property [get_clocks $clock] period]
        set waveform [lmap edge [[get_clocks $clock] waveform] { sta::time_sta_ui $edge }]
        lassign [dict get $arrival $clock $corner] early late
        lappend lines "create_clock -name ${clock}_registers -period [number $period 3] -waveform {[join [lmap edge $waveform { number $edge 3 }]]}"
        lappend lines "set_clock_latency -source -early [format %.3f $early] \[get_clocks ${clock}_registers\]"
        lappend lines "set_clock_latency -source -late [format %.3f $late] \[get_clocks ${clock}_registers\]"
      }
      lappend lines ""
    }
    incr index
  }

  set text [regsub -all {\n{3,}} [join $lines "\n"] "\n\n"]
  set target [open $out_dir/${mode}_$suffix.sdc w]
  puts $target $text
  close $target
  puts "wrote $out_dir/${mode}_$suffix.sdc"
}

# every kind of constraint that the timer holds must be in the generated files
set timer_source [open $out_dir/$mode.timer.sdc]
set timer_verbs [lsort -unique [regexp -all -inline -line {^[a-z_]+} [read $timer_source]]]
close $timer_source
set written_verbs [lsort -unique [regexp -all -inline -line {^[a-z_]+} [join $lines "\n"]]]
foreach verb $timer_verbs {
  if {$verb ni $written_verbs && $verb ni {current_design set_units}} {
    error "the timer holds $verb constraints that $out_dir/${mode}_$suffix.sdc lacks"
  }
}
