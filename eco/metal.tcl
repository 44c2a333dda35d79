set common_dir [file join [file dirname [info script]] .. flow common]
foreach file {settings load floorplan scan pdn report clock} {
  source $common_dir/$file.tcl
}
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] metal_fix.tcl]
set_thread_count $thread_count
set reports $results_dir/reports
set name metal
source $::env(EDIT_HOOKS)

# release 1.3's routed top at 880 MHz, on extracted wires at both corners
set ::sch_repair_clk_period $repair_clk_period
set ::clock_tree_built 1
read_libraries {SS FF}
read_def $::env(START_DEF)
read_flow_sdc
timing_setup
routing_setup
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# the reserve's shortest reach, which every spare of the fix must keep to the pins that it joins
set source [open $::env(SPARE_RESERVE)]
regexp -line {^reach_um\s*=\s*([\d.]+)} [read $source] -> reach_um
close $source

proc extract_and_read {file} {
  global extraction_rules loaded_corners
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $file
  foreach corner $loaded_corners {
    read_spef -corner $corner $file
  }
}

proc slack_figures {} {
  return [dict create \
    setup [worst_slack max SS] tns [negative_slack_sum max SS] \
    hold [worst_slack min FF] hold_tns [negative_slack_sum min FF]]
}

# cells by master and place, fill included, and nets by wire
proc layout_record {} {
  set masters [dict create]
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set places [$inst getName] [$inst getOrigin]
  }
  set wires [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set box [$wire getBBox]
      dict set wires [$net getName] [list [$wire getLength] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [list $masters $places $wires]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc pin_name {iterm} {
  return "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance_um {a b} {
  global micron
  lassign $a ax ay
  lassign $b bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / $micron}]
}

# registers by their RTL names, which are the cell names up to the mapping suffix
set registers [dict create]
foreach inst [$block getInsts] {
  set inst_name [plain [$inst getName]]
  set cut [string first "\$" $inst_name]
  if {$cut > 0 && [$inst findITerm QN] ne "NULL"} {
    dict set registers [string range $inst_name 0 [expr {$cut - 1}]] $inst
  }
}

proc register_inst {register} {
  global registers
  if {![dict exists $registers $register]} {
    error "no register $register"
  }
  return [dict get $registers $register]
}

# a net reaches only the drive's endpoints when each load is one of them or a buffer that does
proc reaches_only {net endpoints} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[lsearch -exact $endpoints $iterm] >= 0} {
      continue
    }
    set inst [$iterm getInst]
    if {![is_buffer $inst]} {
      return 0
    }
    set next [[output_of $inst] getNet]
    if {$next eq "NULL" || ![reaches_only $next $endpoints]} {
      return 0
    }
  }
  return 1
}

# the buffers in front of the endpoints carry the old signal, named by the root of their tree. Each
# endpoint's branch is cut where it leaves the last net that also feeds other logic (the read-back and
# the register's own next value), so that those keep their buffers and the root its load
proc drive_source {endpoints} {
  set roots {}
  set loads {}
  foreach endpoint $endpoints {
    set load $endpoint
    set net [$load getNet]
    while {[set driver [driver_of $net]] ne "NULL" && [is_buffer [$driver getInst]] && [reaches_only $net $endpoints]} {
      set load [input_of [$driver getInst]]
      set net [$load getNet]
    }
    if {[lsearch -exact $loads $load] < 0} {
      lappend loads $load
    }
    while {[set driver [driver_of $net]] ne "NULL" && [is_buffer [$driver getInst]]} {
      set net [[input_of [$driver getInst]] getNet]
    }
    if {[lsearch -exact $roots $net] < 0} {
      lappend roots $net
    }
  }
  if {[llength $roots] != 1} {
    error "the endpoints [lmap endpoint $endpoints {pin_name $endpoint}] hang on [llength $roots] signals"
  }
  return [list [lindex $roots 0] $loads {}]
}

proc drive_endpoints {spec} {
  global block
  lassign $spec kind first pin
  set endpoints {}
  if {$kind eq "register"} {
    lappend endpoints [[register_inst $first] findITerm $pin]
  } else {
    foreach inst [$block getInsts] {
      if {[string match $first [plain [$inst getName]]]} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} {
          lappend endpoints $iterm
        }
      }
    }
  }
  if {[llength $endpoints] == 0 || [lsearch $endpoints NULL] >= 0} {
    error "drive $spec matches no pin"
  }
  return $endpoints
}

# what each drive moves, read before any edit. A register's input is cut at its pin, so that the gate
# stands by the register
set drive_plan [dict create]
foreach drive $metal_drives {
  set endpoints [drive_endpoints [lrange $drive 1 end]]
  if {[lindex $drive 1] eq "register"} {
    dict set drive_plan [lindex $drive 0] [list [[lindex $endpoints 0] getNet] $endpoints {}]
  } else {
    dict set drive_plan [lindex $drive 0] [drive_source $endpoints]
  }
}

proc signal_net {signal} {
  global gate_nets
  lassign [split $signal :] kind what
  switch $kind {
    qn {
      return [[[register_inst $what] findITerm QN] getNet]
    }
    q {
      set qn [[[register_inst $what] findITerm QN] getNet]
      set names {}
      foreach iterm [$qn getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match INV* [[$inst getMaster] getName]]} {
          lappend names [$inst getName]
        }
      }
      if {[llength $names] == 0} {
        error "no inverter on the output of $what"
      }
      return [[output_of [[ord::get_db_block] findInst [lindex [lsort $names] 0]]] getNet]
    }
    gate {
      return [dict get $gate_nets $what]
    }
    old {
      set slash [string last / $what]
      set endpoint [[register_inst [string range $what 0 [expr {$slash - 1}]]] findITerm [string range $what [expr {$slash + 1}] end]]
      return [$endpoint getNet]
    }
  }
  error "unknown signal $signal"
}

# the spare kinds that give each function, with the pins of each input in order. The pins left out
# stay on the tie net, and an input given two pins drives both. and_or is (a and b) or (c and d), and
# shared_and_or the same with a and c one signal, which an OA21 gives as a and (b or d)
set function_cells {
  nand2 {{NAND2x1 {A B}} {OAI22x1 {A1 B1}} {OAI21x1 {A1 B}} {AOI22x1 {A1 A2}} {AOI21x1 {A1 A2}}}
  nor2 {{NOR2x1 {A B}} {AOI21x1 {{A1 A2} B}} {AOI22x1 {{A1 A2} {B1 B2}}}}
  and_or {{AO22x2 {A1 A2 B1 B2}} {AO32x2 {A1 {A2 A3} B1 B2}}}
  shared_and_or {{AO22x2 {A1 A2 B1 B2}} {OA21x2 {B A1 B A2}} {AO32x2 {A1 {A2 A3} B1 B2}}}
  and3_or {{AO32x2 {A1 A2 A3 {B1 B2}}}}
  or2 {{AO22x2 {{A1 A2} {B1 B2}}} {AO32x2 {{A1 A2 A3} {B1 B2}}}}
  oa21 {{OA21x2 {A1 A2 B}}}
  oai21 {{OAI21x1 {A1 A2 B}} {OAI22x1 {A1 A2 B1}}}
  inv {{INVx1 {A}}}
}

# the farthest of the nearest pins, one group of places for each net
proc reach_needed {here groups} {
  set far 0.0
  foreach group $groups {
    set near inf
    foreach place $group {
      set near [expr {min($near, [distance_um $here $place])}]
    }
    if {$group ne {}} {
      set far [expr {max($far, $near)}]
    }
  }
  return $far
}

proc spare_cluster {inst} {
  regexp {^spare_c(\d+)_} [$inst getName] -> cluster
  return $cluster
}

proc is_free {inst} {
  global used_spares
  if {[dict exists $used_spares [$inst getName]]} {
    return 0
  }
  set output [output_of $inst]
  return [expr {$output ne "NULL" && [$output getNet] eq "NULL"}]
}

# the nearest cluster in reach of every pin that the gate joins, then the first kind that it has free
proc choose_spare {function places} {
  global block function_cells reach_um
  set best {}
  foreach inst [$block getInsts] {
    if {![string match spare_c* [$inst getName]] || [string match *_tie_* [$inst getName]]} {
      continue
    }
    set master [[$inst getMaster] getName]
    set rank 0
    set found -1
    foreach entry [dict get $function_cells $function] {
      if {[string match "[lindex $entry 0]_*" $master]} {
        set found $rank
        break
      }
      incr rank
    }
    if {$found < 0 || ![is_free $inst]} {
      continue
    }
    set far [reach_needed [centre [output_of $inst]] $places]
    if {$far > $reach_um} {
      continue
    }
    lappend best [list [format %08.3f $far] $found $inst [lindex [dict get $function_cells $function] $found 1] $far]
  }
  if {[llength $best] == 0} {
    error "no free spare for $function within $reach_um um of its pins"
  }
  set nearest [lindex [lsort -index 0 $best] 0]
  set cluster [spare_cluster [lindex $nearest 2]]
  set choice {}
  foreach candidate [lsort -index 0 $best] {
    if {[spare_cluster [lindex $candidate 2]] == $cluster} {
      lappend choice $candidate
    }
  }
  return [lindex [lsort -integer -index 1 [lsort -index 0 $choice]] 0]
}

proc nearest_tie {places} {
  global block reach_um
  set best {}
  foreach inst [$block getInsts] {
    if {![string match spare_c*_tie_* [$inst getName]]} {
      continue
    }
    set far [reach_needed [centre [output_of $inst]] $places]
    if {$far <= $reach_um} {
      lappend best [list [format %08.3f $far] $inst $far]
    }
  }
  if {[llength $best] == 0} {
    error "no tie cell within $reach_um um of [llength $places] pins"
  }
  return [lindex [lsort -index 0 $best] 0]
}

extract_and_read $reports/${name}_start.spef
set before [slack_figures]
drt::check_drc -output_file $reports/${name}_start.drc.rpt
set start_violations [drc_marker_count $reports/${name}_start.drc.rpt]
puts [format "%s start: setup %.1f ps (tns %.1f), hold %.1f ps, %d violations" $name \
  [dict get $before setup] [dict get $before tns] [dict get $before hold] $start_violations]
lassign [layout_record] start_masters start_places start_wires

# every cell, fill too, stays where it stands
eco_begin_edits
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}

# the gates, each on a spare whose inputs leave the tie net for the functional nets
set gate_nets [dict create]
set used_spares [dict create]
set start_nets [dict create]
foreach gate $metal_gates {
  foreach signal [lindex $gate 2] {
    if {![string match gate:* $signal]} {
      dict set start_nets $signal [signal_net $signal]
    }
  }
}
set edits [open $reports/$name.gates.tsv w]
puts $edits "gate\tfunction\tspare\tmaster\tcluster\tfarthest_pin_um\tinputs\toutput_net"
foreach gate $metal_gates {
  lassign $gate gate_name function signals
  # a spare is in reach of a net that it joins when one of the net's pins is in reach; the new net
  # is made of the loads that it takes over
  set nets_joined [lmap signal $signals {expr {[dict exists $start_nets $signal] ? [dict get $start_nets $signal] : [signal_net $signal]}}]
  set inputs $nets_joined
  set pin_groups [lmap net $nets_joined {$net getITerms}]
  if {[dict exists $drive_plan $gate_name]} {
    lappend pin_groups [lindex [dict get $drive_plan $gate_name] 1]
  }
  set places [lmap group $pin_groups {lmap iterm $group {centre $iterm}}]
  if {$function eq "low"} {
    lassign [nearest_tie $places] -> tie far
    set net [[output_of $tie] getNet]
    dict set gate_nets $gate_name $net
    puts $edits [join [list $gate_name $function [$tie getName] [[$tie getMaster] getName] [spare_cluster $tie] [format %.1f $far] - [$net getName]] "\t"]
    continue
  }
  lassign [choose_spare $function $places] -> rank spare pins far
  dict set used_spares [$spare getName] $gate_name
  foreach group $pins net $inputs {
    foreach pin $group {
      set iterm [$spare findITerm $pin]
      $iterm disconnect
      $iterm connect $net
    }
  }
  set net [odb::dbNet_create $block eco_$gate_name]
  [output_of $spare] connect $net
  dict set gate_nets $gate_name $net
  puts $edits [join [list $gate_name $function [$spare getName] [[$spare getMaster] getName] [spare_cluster $spare] \
    [format %.1f $far] [join [lmap input $inputs {$input getName}] ,] [$net getName]] "\t"]
}
close $edits

# the loads that carried each old signal to its endpoints move to the new one
set moves [open $reports/$name.moves.tsv w]
puts $moves "signal\tfrom_net\tto_net\tpin"
dict for {gate_name plan} $drive_plan {
  lassign $plan source loads taps
  set net [dict get $gate_nets $gate_name]
  foreach load $loads {
    set from [[$load getNet] getName]
    $load disconnect
    $load connect $net
    puts $moves [join [list $gate_name $from [$net getName] [pin_name $load]] "\t"]
  }
  foreach tap $taps {
    set from [[$tap getNet] getName]
    $tap disconnect
    $tap connect $source
    puts $moves [join [list $gate_name $from [$source getName] [pin_name $tap]] "\t"]
  }
}
close $moves
foreach spare_name [dict keys $used_spares] {
  set_dont_touch $spare_name
}

set routed [eco_route_changes]
puts "$name: changed nets routed: $routed"
dict for {inst_name status} $start_status {
  [$block findInst $inst_name] setPlacementStatus $status
}
check_placement -verbose

# what the stage did, against the start
lassign [layout_record] end_masters end_places end_wires
set moved 0
set removed 0
set resized 0
dict for {inst_name master_name} $start_masters {
  if {![dict exists $end_masters $inst_name]} {
    incr removed
  } else {
    if {[dict get $end_masters $inst_name] ne $master_name} {
      incr resized
    }
    if {[dict get $start_places $inst_name] ne [dict get $end_places $inst_name]} {
      incr moved
    }
  }
}
set added [expr {[dict size $end_masters] - [dict size $start_masters] + $removed}]

# instances are counted without fill, decap and taps, as in the other stages' records
proc logic_instances {masters} {
  global tap_master
  set count 0
  dict for {inst_name master_name} $masters {
    set master [[ord::get_db] findMaster $master_name]
    if {[$master getType] ne "CORE_SPACER" && $master_name ne $tap_master} {
      incr count
    }
  }
  return $count
}
set rerouted {}
dict for {net_name wire} $end_wires {
  if {![dict exists $start_wires $net_name] || [dict get $start_wires $net_name] ne $wire} {
    lappend rerouted $net_name
  }
}
set listing [open $reports/$name.rerouted.txt w]
puts $listing [join [lsort $rerouted] "\n"]
close $listing

drt::check_drc -output_file $reports/$name.drc.rpt
set violations [drc_marker_count $reports/$name.drc.rpt]
set antennas [check_antennas -report_file $reports/$name.antenna.rpt]

extract_and_read $reports/$name.spef
set after [slack_figures]
set spares_left 0
foreach inst [$block getInsts] {
  if {[string match spare_c* [$inst getName]] && ![string match *_tie_* [$inst getName]] && [is_free $inst]} {
    incr spares_left
  }
}
set summary [open $reports/$name.txt w]
foreach {key value} [list \
    period_ps $repair_clk_period \
    start_setup_ps [dict get $before setup] start_tns_ps [dict get $before tns] \
    start_hold_ps [dict get $before hold] start_hold_tns_ps [dict get $before hold_tns] \
    start_drc_violations $start_violations \
    setup_ps [dict get $after setup] tns_ps [dict get $after tns] \
    hold_ps [dict get $after hold] hold_tns_ps [dict get $after hold_tns] \
    gates [dict size $used_spares] spares_left $spares_left loads_moved [llength [concat {*}[lmap plan [dict values $drive_plan] {lindex $plan 1}]]] \
    start_instances [logic_instances $start_masters] end_instances [logic_instances $end_masters] \
    added $added moved $moved removed $removed resized $resized nets_rerouted [llength $rerouted] \
    drc_violations $violations antenna_violations $antennas] {
  puts $summary "$key\t$value"
}
close $summary
puts [format "%s: setup %.1f ps (tns %.1f), hold %.1f ps; %d spares used, %d left; %d cells added, %d moved, %d removed, %d resized, %d nets rerouted, %d violations" \
  $name [dict get $after setup] [dict get $after tns] [dict get $after hold] [dict size $used_spares] $spares_left \
  $added $moved $removed $resized [llength $rerouted] $violations]
report_checks -path_delay max -scenes SS -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/$name.setup.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 -digits 1 > $reports/$name.hold.rpt
report_checks -path_delay max -scenes SS -through [get_nets eco_*] -format end -group_path_count 40 > $reports/$name.fix_paths.rpt

# a change that breaks a rule or a target, or touches a base layer, is kept under another name
if {$violations > 0 || $antennas > 0 || $added > 0 || $moved > 0 || $removed > 0 || $resized > 0 \
    || [dict get $after setup] < 0 || [dict get $after hold] < 0} {
  write_def $results_dir/$name.unclean.def
  error [format "%s left %d violations, %d antenna violations, %d cells added, %d moved, %d removed, %d resized, setup %.1f ps and hold %.1f ps" \
    $name $violations $antennas $added $moved $removed $resized [dict get $after setup] [dict get $after hold]]
}

set decap_masters {}
foreach size {10 6 4 2 1} {
  foreach flavor $threshold_flavors {
    lappend decap_masters DECAPx${size}_ASAP7_75t_$flavor
  }
}
write_verilog -remove_cells [concat $filler_masters $decap_masters $tap_master] $results_dir/final.v
write_verilog -include_pwr_gnd $results_dir/final_supplies.v
write_stage final
