proc level_outline {core_area} {
  global die_height core_margin
  set core_height [expr {$die_height - 2 * $core_margin}]
  set die_width [snap_up [expr {$core_area / $core_height + 2 * $core_margin}] 0.432]
  return [list $die_width $die_height]
}
