# the payload SRAM turned by 90 degrees, which lays its M4 pins across their tracks
set sram [lindex [block_instances] 0]
set core [core_box]
set master [$sram getMaster]
set x [expr {[lindex $core 2] - [to_um [$master getHeight]]}]
set y [expr {[lindex $core 3] - [to_um [$master getWidth]]}]
set units [[ord::get_db_block] getDbUnitsPerMicron]
$sram setOrient R90
$sram setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
$sram setPlacementStatus FIRM
