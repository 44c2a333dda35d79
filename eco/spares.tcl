set common_dir [file join [file dirname [info script]] .. flow common]
foreach file {settings load floorplan scan pdn report clock} {
  source $common_dir/$file.tcl
}
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set reports $results_dir/reports
set name spares
source $::env(SPARE_PLAN)
source $::env(EDIT_HOOKS)

# release 1.1's routed level at 880 MHz, on extracted wires at both corners
set ::sch_repair_clk_period $repair_clk_period
set ::clock_tree_built 1
read_libraries {SS FF}
read_def $::env(START_DEF)
read_flow_sdc
timing_setup
routing_setup
set block [ord::get_db_block]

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

proc is_physical {master} {
  global tap_master
  return [expr {[$master getType] eq "CORE_SPACER" || [$master getName] eq $tap_master}]
}

# cells by master and place, and nets by wire, fill and taps left out
proc layout_record {} {
  set masters [dict create]
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[is_physical $master]} {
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

# boxes of the markers in a rule report, in database units
proc drc_marker_boxes {file} {
  set boxes {}
  if {![file exists $file]} {
    return $boxes
  }
  set source [open $file]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  foreach line [split [read $source] "\n"] {
    if {[regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $line -> x1 y1 x2 y2]} {
      lappend boxes [list [expr {round($x1 * $micron)}] [expr {round($y1 * $micron)}] \
        [expr {round($x2 * $micron)}] [expr {round($y2 * $micron)}]]
    }
  }
  close $source
  return $boxes
}

extract_and_read $reports/${name}_start.spef
set before [slack_figures]
drt::check_drc -output_file $reports/${name}_start.drc.rpt
set start_violations [drc_marker_count $reports/${name}_start.drc.rpt]
puts [format "%s start: setup %.1f ps (tns %.1f), hold %.1f ps, %d violations" $name \
  [dict get $before setup] [dict get $before tns] [dict get $before hold] $start_violations]
lassign [layout_record] start_masters start_places start_wires

# fill out, and every cell of the start locked where it stands
set fill_removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fill_removed
  }
}
remove_fillers
eco_begin_edits
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}

# each cluster's spares at its centre, where the edit's placement finds them legal sites; a spare
# drives nothing, and its inputs hang on the cluster's tie cells
set tie_pins_max 32
set spares {}
set ties {}
foreach cluster $spare_clusters {
  lassign $cluster index x y dense flops
  set members {}
  foreach entry $spare_cluster_cells {
    lassign $entry master count
    if {!$flops && [string match SDF* $master]} {
      continue
    }
    set kind [lindex [split $master _] 0]
    for {set copy 0} {$copy < $count * ($dense ? 2 : 1)} {incr copy} {
      set inst_name spare_c${index}_${kind}_$copy
      place_inst -name $inst_name -cell $master -location [list $x $y] -status PLACED
      lappend members [$block findInst $inst_name]
    }
  }
  set input_pins {}
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        lappend input_pins $iterm
      }
    }
  }
  set tie_count [expr {([llength $input_pins] + $tie_pins_max - 1) / $tie_pins_max}]
  for {set tie 0} {$tie < $tie_count} {incr tie} {
    set tie_name spare_c${index}_tie_$tie
    place_inst -name $tie_name -cell $spare_tie -location [list $x $y] -status PLACED
    set tie_inst [$block findInst $tie_name]
    set net [odb::dbNet_create $block ${tie_name}_low]
    foreach iterm [$tie_inst getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    foreach iterm [lrange $input_pins [expr {$tie * $tie_pins_max}] [expr {($tie + 1) * $tie_pins_max - 1}]] {
      $iterm connect $net
    }
    lappend ties $tie_inst
  }
  lappend spares {*}$members
  puts "$name: cluster $index at ($x, $y), [llength $members] spares, $tie_count tie cells"
}

# the keep-outs are blocked while the spares find their sites, so that none lands in them
set micron [$block getDbUnitsPerMicron]
set blockages {}
foreach box $spare_keepouts {
  lassign [lmap value $box {expr {round($value * $micron)}}] x1 y1 x2 y2
  lappend blockages [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
}
set placed [eco_route_changes]
puts "$name: spares placed and tie nets routed: $placed"
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
foreach inst [concat $spares $ties] {
  set_dont_touch [$inst getName]
}
dict for {inst_name status} $start_status {
  [$block findInst $inst_name] setPlacementStatus $status
}

# decap where it fits beside the routed wires, plain fill in the rest
set decap_masters {}
foreach size {10 6 4 2 1} {
  foreach flavor $threshold_flavors {
    lappend decap_masters DECAPx${size}_ASAP7_75t_$flavor
  }
}
# plain fill closes the gaps that no decap size fits
filler_placement -prefix DECAP_ [concat $decap_masters $filler_masters]
drt::check_drc -output_file $reports/${name}_decap.drc.rpt
set decap_boxes [drc_marker_boxes $reports/${name}_decap.drc.rpt]
set decap_removed 0
foreach inst [$block getInsts] {
  if {![string match DECAP_* [$inst getName]] || ![string match DECAP* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach marker $decap_boxes {
    lassign $marker x1 y1 x2 y2
    if {[$box xMin] <= $x2 && [$box xMax] >= $x1 && [$box yMin] <= $y2 && [$box yMax] >= $y1} {
      odb::dbInst_destroy $inst
      incr decap_removed
      break
    }
  }
}
puts "$name: [llength $decap_boxes] markers with decap in place, $decap_removed decap cells taken out"
filler_placement $filler_masters
connect_supplies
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
set rerouted 0
dict for {net_name wire} $end_wires {
  if {![dict exists $start_wires $net_name] || [dict get $start_wires $net_name] ne $wire} {
    incr rerouted
  }
}
set by_master [dict create]
foreach inst [concat $spares $ties] {
  dict incr by_master [[$inst getMaster] getName]
}
set decap_count 0
set decap_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  if {[string match DECAP* [$master getName]]} {
    incr decap_count
    set decap_area [expr {$decap_area + $area}]
  } elseif {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  }
}
set cells [open $reports/$name.cells.tsv w]
puts $cells "master\tcount"
dict for {master_name count} $by_master {
  puts $cells "$master_name\t$count"
}
close $cells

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
    start_drc_violations $start_violations \
    setup_ps [dict get $after setup] tns_ps [dict get $after tns] \
    hold_ps [dict get $after hold] hold_tns_ps [dict get $after hold_tns] \
    start_instances [dict size $start_masters] end_instances [dict size $end_masters] \
    clusters [llength $spare_clusters] spares [llength $spares] tie_cells [llength $ties] \
    spare_area_um2 [format %.2f $spare_area] decap_cells $decap_count decap_area_um2 [format %.2f $decap_area] \
    decap_taken_out $decap_removed fill_removed $fill_removed \
    moved $moved removed $removed resized $resized nets_rerouted $rerouted \
    drc_violations $violations antenna_violations $antennas] {
  puts $summary "$key\t$value"
}
close $summary
puts [format "%s: setup %.1f ps (tns %.1f), hold %.1f ps; %d spares and %d tie cells in %d clusters, %d decap cells; %d cells moved, %d removed, %d resized, %d nets rerouted, %d violations" \
  $name [dict get $after setup] [dict get $after tns] [dict get $after hold] [llength $spares] [llength $ties] \
  [llength $spare_clusters] $decap_count $moved $removed $resized $rerouted $violations]
report_checks -path_delay max -scenes SS -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/$name.setup.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 -digits 1 > $reports/$name.hold.rpt

# a stage that breaks a rule or a target, or moves a cell of the start, is kept under another name
if {$violations > 0 || $antennas > 0 || $moved > 0 || $removed > 0 || $resized > 0 \
    || [dict get $after setup] < 0 || [dict get $after hold] < 0} {
  write_def $results_dir/$name.unclean.def
  error [format "%s left %d violations, %d antenna violations, %d cells moved, %d removed, %d resized, setup %.1f ps and hold %.1f ps" \
    $name $violations $antennas $moved $removed $resized [dict get $after setup] [dict get $after hold]]
}

write_verilog -remove_cells [concat $filler_masters $decap_masters $tap_master] $results_dir/final.v
write_verilog -include_pwr_gnd $results_dir/final_supplies.v
write_stage final
