set common_dir [file join [file dirname [info script]] .. flow common]
foreach file {settings load floorplan scan pdn report clock} {
  source $common_dir/$file.tcl
}
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set reports $results_dir/reports
set name refresh

# the revision's routed channel at 880 MHz, on extracted wires at both corners
set ::sch_repair_clk_period $repair_clk_period
set ::clock_tree_built 1
read_libraries {SS FF}
read_def $::env(START_DEF)
read_flow_sdc
timing_setup
routing_setup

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

# cells by master and nets by wire, fill and taps left out, to count what the change touched
proc layout_record {} {
  global tap_master
  set masters [dict create]
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [$master getName] eq $tap_master} {
      continue
    }
    dict set masters [$inst getName] [$master getName]
    dict set places [$inst getName] [$inst getOrigin]
  }
  set wires [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set wires [$net getName] [list [$wire getLength] [[$wire getBBox] xMin] [[$wire getBBox] yMin] \
        [[$wire getBBox] xMax] [[$wire getBBox] yMax]]
    }
  }
  return [list $masters $places $wires]
}

extract_and_read $reports/${name}_start.spef
set before [slack_figures]
puts [format "%s start: setup %.1f ps (tns %.1f), hold %.1f ps" $name \
  [dict get $before setup] [dict get $before tns] [dict get $before hold]]
lassign [layout_record] start_masters start_places start_wires

# the new netlist carries the routed chains, so only the changed logic and its chain links differ
set changed_nets [eco_take_netlist $::env(ECO_NETLIST)]
puts "$name: $changed_nets nets take other pins"

# new flops join the tree at the leaf that already clocks their neighbours
set new_flops {}
set leaf_faults 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![is_register $inst] || [dict exists $start_masters [$inst getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set driver ""
  if {$clock_net ne "NULL"} {
    foreach iterm [$clock_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getName]
      }
    }
  }
  if {$driver eq "" || ![string match clkbuf* $driver]} {
    incr leaf_faults
    puts "$name: [$inst getName] is clocked by [expr {$clock_net eq "NULL" ? "nothing" : [$clock_net getName]}], not a leaf of the tree"
  }
  lappend new_flops [list [$inst getName] [expr {$clock_net eq "NULL" ? "-" : [$clock_net getName]}] $driver]
}
if {$leaf_faults > 0} {
  error "$name: $leaf_faults new flops are not on a leaf of the clock tree"
}

# the clock tree keeps its places: its buffers and gates stay locked while the changed cells are placed
set clock_cells [dict create]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      dict set clock_cells [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
}
puts "$name: [dict size $clock_cells] clock tree cells locked"

set placed [eco_route_changes]
puts "$name: changed cells placed and changed nets routed: $placed"

# the new logic is repaired to the revision's targets like any round, with flops, clock gates and
# clock nets held
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_register $inst] || [string match ICG* [$master getName]]} {
    set_dont_touch [$inst getName]
  }
}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    set_dont_touch [$net getName]
  }
}
extract_and_read $reports/${name}_edited.spef
set edited [slack_figures]
puts [format "%s edited: setup %.1f ps (tns %.1f), hold %.1f ps" $name \
  [dict get $edited setup] [dict get $edited tns] [dict get $edited hold]]
report_checks -path_delay max -scenes SS -group_path_count 10 -digits 1 > $reports/${name}_edited.setup.rpt
report_checks -path_delay min -scenes FF -group_path_count 400 -endpoint_path_count 1 -format end -digits 1 > $reports/${name}_edited.hold.rpt
if {[dict get $edited setup] < $eco_setup_target} {
  eco_repair_routed $eco_setup_target 0
}

# hold is padded only where the change left it short, one buffer ahead of each such load pin a pass,
# because the general hold repair also pads the hundreds of scan links that sit a few ps above the
# target on its quicker extraction
set hold_buffer BUFx2_ASAP7_75t_R
set padded 0
for {set pass 1} {$pass <= 4} {incr pass} {
  extract_and_read $reports/${name}_hold_$pass.spef
  set short_pins {}
  foreach path_end [find_timing_paths -path_delay min {*}[scene_option FF] -slack_max $eco_hold_target \
      -group_path_count 1000 -endpoint_path_count 1] {
    lappend short_pins [get_full_name [get_property $path_end endpoint]]
  }
  if {[llength $short_pins] == 0} {
    break
  }
  puts "$name: hold pass $pass pads [llength $short_pins] pins: [lrange $short_pins 0 9]"
  foreach pin $short_pins {
    set load [get_cells -of_objects [get_pins $pin]]
    unset_dont_touch $load
    insert_buffer -buffer_cell $hold_buffer -load_pins [get_pins $pin] -buffer_name ${name}_hold -net_name ${name}_hold_net
    set_dont_touch $load
    incr padded
  }
  eco_route_changes
}
puts "$name: $padded hold buffers"
dict for {inst_name status} $clock_cells {
  [[ord::get_db_block] findInst $inst_name] setPlacementStatus $status
}
filler_placement $filler_masters
connect_supplies
check_placement -verbose

# what the change did, against the start
lassign [layout_record] end_masters end_places end_wires
set added 0
set removed 0
set resized 0
set moved 0
set changes [open $reports/$name.changes.tsv w]
puts $changes "instance\tstart\tend"
dict for {inst_name master_name} $end_masters {
  if {![dict exists $start_masters $inst_name]} {
    incr added
    puts $changes "$inst_name\t-\t$master_name"
  } else {
    if {[dict get $start_masters $inst_name] ne $master_name} {
      incr resized
      puts $changes "$inst_name\t[dict get $start_masters $inst_name]\t$master_name"
    }
    if {[dict get $start_places $inst_name] ne [dict get $end_places $inst_name]} {
      incr moved
    }
  }
}
dict for {inst_name master_name} $start_masters {
  if {![dict exists $end_masters $inst_name]} {
    incr removed
    puts $changes "$inst_name\t$master_name\t-"
  }
}
close $changes
set rerouted 0
dict for {net_name wire} $end_wires {
  if {![dict exists $start_wires $net_name] || [dict get $start_wires $net_name] ne $wire} {
    incr rerouted
  }
}
set start_count [dict size $start_masters]
set share [expr {100.0 * ($added + $removed + $resized) / $start_count}]

set flops [open $reports/$name.flops.tsv w]
puts $flops "register\tclock net\tclock driver"
foreach entry $new_flops {
  puts $flops [join $entry "\t"]
}
close $flops

drt::check_drc -output_file $reports/$name.drc.rpt
set violations [drc_marker_count $reports/$name.drc.rpt]
set antennas [check_antennas -report_file $reports/$name.antenna.rpt]

extract_and_read $reports/$name.spef
set after [slack_figures]
set summary [open $reports/$name.txt w]
foreach {key value} [list \
    period_ps $repair_clk_period \
    start_setup_ps [dict get $before setup] start_tns_ps [dict get $before tns] \
    start_hold_ps [dict get $before hold] start_hold_tns_ps [dict get $before hold_tns] \
    edited_setup_ps [dict get $edited setup] edited_tns_ps [dict get $edited tns] \
    edited_hold_ps [dict get $edited hold] \
    setup_ps [dict get $after setup] tns_ps [dict get $after tns] \
    hold_ps [dict get $after hold] hold_tns_ps [dict get $after hold_tns] \
    start_instances $start_count end_instances [dict size $end_masters] \
    added $added removed $removed resized $resized moved $moved changed_pct [format %.2f $share] \
    new_flops [llength $new_flops] nets_rerouted $rerouted slvt_pct [format %.1f [slvt_share]] \
    drc_violations $violations antenna_violations $antennas] {
  puts $summary "$key\t$value"
}
close $summary
puts [format "%s: setup %.1f ps (tns %.1f), hold %.1f ps; %d added, %d removed, %d resized, %d moved of %d (%.2f%%), %d nets rerouted" \
  $name [dict get $after setup] [dict get $after tns] [dict get $after hold] $added $removed $resized $moved \
  $start_count $share $rerouted]
report_checks -path_delay max -scenes SS -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/$name.setup.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 -digits 1 > $reports/$name.hold.rpt

# a change that breaks a rule or a target is kept under another name, so that make does not take it
if {$violations > 0 || $antennas > 0 || [dict get $after setup] < 0 || [dict get $after hold] < 0} {
  write_def $results_dir/$name.unclean.def
  error [format "%s left %d violations, %d antenna violations, setup %.1f ps and hold %.1f ps" \
    $name $violations $antennas [dict get $after setup] [dict get $after hold]]
}

write_verilog -remove_cells [concat $filler_masters $tap_master] $results_dir/final.v
write_verilog -include_pwr_gnd $results_dir/final_supplies.v
write_stage final
