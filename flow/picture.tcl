set common_dir [file join [file dirname [info script]] common]
source $common_dir/settings.tcl
source $common_dir/floorplan.tcl

read_lef $tech_lef
foreach lef [cell_lefs] {
  read_lef $lef
}
foreach master $sram_masters {
  read_lef $platform_dir/lef/$master.lef
}
if {[info exists partition_levels]} {
  foreach block $partition_levels {
    read_lef $::env(BLOCKS_DIR)/$block/abstract/$block.lef
  }
}
read_def $results_dir/$::env(STAGE).def

save_image -width 480 $results_dir/$::env(STAGE).png
