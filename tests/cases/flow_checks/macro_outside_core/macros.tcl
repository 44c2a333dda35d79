# the payload SRAM half a micron into the core margin at the north edge, placed by the database
# because the macro placer refuses the spot
set sram [lindex [block_instances] 0]
set core [core_box]
set master [$sram getMaster]
set units [[ord::get_db_block] getDbUnitsPerMicron]
set x [expr {[lindex $core 2] - [to_um [$master getWidth]]}]
set y [track_aligned_y $master [expr {[lindex $core 3] - [to_um [$master getHeight]] + 0.5}]]
$sram setOrient R0
$sram setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
$sram setPlacementStatus FIRM
