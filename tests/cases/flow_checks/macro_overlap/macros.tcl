# both ORT SRAMs at the same spot, placed by the database because the macro placer refuses it
lassign [core_box] core_left core_bottom core_right core_top
set units [[ord::get_db_block] getDbUnitsPerMicron]
foreach sram [block_instances] {
  set master [$sram getMaster]
  set x [snap_down [expr {$core_right - $east_logic_width - [to_um [$master getWidth]]}] $site_width]
  set y [track_aligned_y $master [expr {$core_top - [to_um [$master getHeight]]}]]
  $sram setOrient R0
  $sram setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $sram setPlacementStatus FIRM
}
