lassign $argv top out sdc threads
set sources [lrange $argv 4 end]
file mkdir $out

set_thread_count $threads

# slow corner, with the macros last because the first library sets the units
set platform $env(FLOW_HOME)/platforms/asap7
set libraries {}
foreach vt {LVT SLVT RVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    lappend libraries [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
lappend libraries $platform/lib/NLDM/fakeram7_64x28.lib $platform/lib/NLDM/fakeram7_256x34.lib
read_liberty {*}$libraries

set listing [open $out/libraries.txt w]
puts $listing [join $libraries "\n"]
close $listing

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram7_64x28.lef $platform/lef/fakeram7_256x34.lef

# weak cells as in the platform, and every flop that the layout could not swap for a scan flop
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHL* DLL*}

# registers keep their names and polarity, because the sign-off RTL check pairs them one to one
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

if {$top eq "sch_top"} {
  read_rtl -top $top -ignore_assertions -blackbox sch_channel -blackbox sch_ingress {*}$sources
} else {
  read_rtl -top $top -ignore_assertions {*}$sources
}

read_sdc -read_dir /opt/signoff $sdc

# port budgets count from the mean clock arrival at the registers, so no tree depth may be taken off them
set_clock_latency 0 [all_clocks]

# aim 5% beyond the sign-off derate, as room for what placement loses
set_timing_derate -late 1.10 -cell_delay

# the RTL joins the ends of each scan chain by a wire until the layout stitches the chain, and that wire is no real path
set_false_path -from [get_ports scan_in*] -to [get_ports scan_out*]

# always-enabled clock gates would otherwise be dropped
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}

synthesize -effort high -stages $out/stages

write_netlist $out/$top.v
write_register_record $out/registers.tsv
write_reference -findings $out/findings.txt $out/reference.v

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_self_check > $out/self_check.txt
