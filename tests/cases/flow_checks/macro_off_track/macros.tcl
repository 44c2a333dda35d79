# the payload SRAM flush with the core corner, half a track off the M4 grid
set sram [lindex [block_instances] 0]
set core [core_box]
set master [$sram getMaster]
set x [expr {[lindex $core 2] - [to_um [$master getWidth]]}]
set y [expr {[lindex $core 3] - [to_um [$master getHeight]]}]
place_macro -macro_name [$sram getName] -location [list $x $y] -orientation R0 -exact
$sram setPlacementStatus FIRM
