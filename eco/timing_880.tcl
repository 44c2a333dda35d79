set common_dir [file join [file dirname [info script]] .. flow common]
foreach file {settings load floorplan scan pdn report clock} {
  source $common_dir/$file.tcl
}
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set start $::env(START_DEF)
set round $::env(ROUND)
set reports $results_dir/reports
set name eco_$round

# the routed database at the revision's period, on extracted wires at both corners
set ::sch_repair_clk_period $repair_clk_period
set ::clock_tree_built 1
read_libraries {SS FF}
read_def $start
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

extract_and_read $reports/${name}_start.spef
set before [slack_figures]
puts [format "%s start: setup %.1f ps (tns %.1f), hold %.1f ps" $name \
  [dict get $before setup] [dict get $before tns] [dict get $before hold]]

# flops, clock gates, blocks and the clock nets stay as the frozen design has them
set start_masters [dict create]
set frozen_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [$master getName] eq $tap_master} {
    continue
  }
  dict set start_masters [$inst getName] [$master getName]
  if {[$master isBlock] || [is_register $inst] || [string match ICG* [$master getName]]} {
    set_dont_touch [$inst getName]
    incr frozen_cells
  }
}
set frozen_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    set_dont_touch [$net getName]
    incr frozen_nets
  }
}
puts "$name: $frozen_cells cells and $frozen_nets clock nets held"

# repair only where the round's targets are missed, then fill the rows again
remove_fillers
if {[dict get $before setup] < $eco_setup_target || [dict get $before hold] < $eco_hold_target} {
  eco_repair_routed $eco_setup_target $eco_hold_target
} else {
  puts "$name: targets met at the start, nothing to repair"
}
filler_placement $filler_masters
connect_supplies
check_placement -verbose

# instances added, removed or given another master, against the round's start, fill and taps left out
set added 0
set removed 0
set resized 0
set end_names [dict create]
set changes [open $reports/$name.changes.tsv w]
puts $changes "instance\tstart\tend"
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [$master getName] eq $tap_master} {
    continue
  }
  set inst_name [$inst getName]
  dict set end_names $inst_name 1
  if {![dict exists $start_masters $inst_name]} {
    incr added
    puts $changes "$inst_name\t-\t[$master getName]"
  } elseif {[dict get $start_masters $inst_name] ne [$master getName]} {
    incr resized
    puts $changes "$inst_name\t[dict get $start_masters $inst_name]\t[$master getName]"
  }
}
dict for {inst_name master_name} $start_masters {
  if {![dict exists $end_names $inst_name]} {
    incr removed
    puts $changes "$inst_name\t$master_name\t-"
  }
}
close $changes
set start_count [dict size $start_masters]
set changed [expr {$added + $removed + $resized}]
set share [expr {100.0 * $changed / $start_count}]

# routing and fill are checked again, since the repair rerouted the nets it touched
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
    setup_ps [dict get $after setup] tns_ps [dict get $after tns] \
    hold_ps [dict get $after hold] hold_tns_ps [dict get $after hold_tns] \
    start_instances $start_count added $added removed $removed resized $resized \
    changed_pct [format %.2f $share] slvt_pct [format %.1f [slvt_share]] \
    drc_violations $violations antenna_violations $antennas] {
  puts $summary "$key\t$value"
}
close $summary
puts [format "%s: setup %.1f ps (tns %.1f), hold %.1f ps; %d added, %d removed, %d resized of %d (%.2f%%)" \
  $name [dict get $after setup] [dict get $after tns] [dict get $after hold] $added $removed $resized $start_count $share]
report_checks -path_delay max -scenes SS -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/$name.setup.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 -digits 1 > $reports/$name.hold.rpt

# a round that breaks a rule or the change limit is kept under another name, so that make does not take it
if {$violations > 0 || $antennas > 0 || $share > $eco_change_limit_pct} {
  write_def $results_dir/$name.unclean.def
  error [format "%s left %d violations and %d antenna violations, and changed %.2f%% of instances (at most %.1f%%)" \
    $name $violations $antennas $share $eco_change_limit_pct]
}

write_verilog -remove_cells [concat $filler_masters $tap_master] $results_dir/final.v
write_verilog -include_pwr_gnd $results_dir/final_supplies.v
write_stage final
