set flow_common [file normalize [file join [file dirname [info script]] .. .. flow common]]
source $flow_common/settings.tcl
source $flow_common/load.tcl

read_lef $tech_lef
foreach lef [cell_lefs] {
  read_lef $lef
}
foreach master $sram_masters {
  read_lef $platform_dir/lef/$master.lef
}
foreach block [partition_blocks] {
  read_lef $::env(BLOCKS_DIR)/$block/abstract/$block.lef
}
read_def $::env(DEF_FILE)

if {[info exists ::env(NETLIST_EDIT)] && $::env(NETLIST_EDIT) ne ""} {
  source $::env(NETLIST_EDIT)
}
write_verilog $::env(NETLIST_FILE)
