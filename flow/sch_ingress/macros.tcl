# both ORT SRAMs at the east end against the north edge, pins facing west
lassign [core_box] core_left core_bottom core_right core_top
set right [expr {$core_right - $east_logic_width}]
foreach sram [lreverse [block_instances]] {
  set master [$sram getMaster]
  set width [to_um [$master getWidth]]
  set height [to_um [$master getHeight]]
  set x [snap_down [expr {$right - $width}] $site_width]
  place_block_macro $sram $x [expr {$core_top - $height}] R0
  buffer_strip $sram west
  set right [expr {$x - $sram_gap}]
}
