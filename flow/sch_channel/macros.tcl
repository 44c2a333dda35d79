# payload SRAM in the north-east corner, pins facing west into the queue
set sram [lindex [block_instances] 0]
set core [core_box]
set master [$sram getMaster]
set width [to_um [$master getWidth]]
set height [to_um [$master getHeight]]
set x [expr {[lindex $core 2] - $width}]
set y [expr {[lindex $core 3] - $height}]
place_block_macro $sram $x $y R0

buffer_strip $sram west
