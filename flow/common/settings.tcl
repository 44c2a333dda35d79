set flow_dir [file normalize [file join [file dirname [info script]] ..]]
set level $::env(LEVEL)
set results_dir [file normalize $::env(RESULTS_DIR)]
file mkdir $results_dir $results_dir/reports

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# kit
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set threshold_flavors {L R SL}
set tap_master TAPCELL_ASAP7_75t_L

proc cell_lefs {} {
  global platform_dir threshold_flavors
  set lefs {}
  foreach flavor $threshold_flavors {
    lappend lefs $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  return $lefs
}

# slow corner is SS 0.63 V 100 C, fast is FF 0.77 V 0 C
proc cell_libs {corner} {
  global lib_dir
  set libs {}
  foreach flavor {LVT RVT SLVT} {
    lappend libs \
      $lib_dir/asap7sc7p5t_AO_${flavor}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${flavor}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${flavor}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
  }
  return $libs
}

# the SRAMs have a single typical view, used at both corners
set sram_masters {fakeram7_64x28 fakeram7_256x34}

# kit bars, plus flops without a scan twin and clock gates that the netlist does not already hold
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* ICG*}

# timing
set clock_wire_layer M5
set ocv_early 0.95
set ocv_late 1.05

# placement
set place_density_margin 0.08
set tap_distance 25
set macro_row_halo 1.08

# repair aims at the 880 MHz revision: the SDCs scale clk to this period, and where an SDC
# does not, repair keeps 40 ps of setup margin on clk paths instead
set repair_clk_period 1136.36
set fallback_setup_margin 40

# clock tree
set clock_buffer BUFx12_ASAP7_75t_L
set clock_max_skew 30
# port, clock and leading clock of each generated clock that follows its master's arrival
set clock_followers {}

# hold is repaired at the fast corner with this much in hand, because flat timing at the top
# reads a few ps worse than the block alone
set hold_margin 15

# routing
set routing_layer_adjustment 0.20
# each threshold flavor has its own implant, so gaps are filled with the flavor beside them
set filler_masters {}
foreach flavor $threshold_flavors {
  lappend filler_masters FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
set extraction_rules $platform_dir/rcx_patterns.rules

# detailed routing starts only within these misses on global routes, setup against the
# repair period
set route_setup_limit 20
set route_hold_limit 5

set thread_count 8
if {[info exists ::env(LAYOUT_THREADS)]} {
  set thread_count $::env(LAYOUT_THREADS)
}

source $flow_dir/$level/config.tcl

# options that only the layout tool takes
set clock_tree_options {}
# a later release may bound the span of the leaf clusters
if {[info exists ::env(CLOCK_TREE_OPTIONS)]} {
  set clock_tree_options $::env(CLOCK_TREE_OPTIONS)
}
set detailed_route_options {}
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}
