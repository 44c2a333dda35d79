proc level_outline {core_area} {
  global aspect_ratio core_margin
  set core_width [expr {sqrt($core_area / $aspect_ratio)}]
  set core_height [expr {$core_width * $aspect_ratio}]
  set die_width [snap_up [expr {$core_width + 2 * $core_margin}] 0.432]
  set die_height [snap_up [expr {$core_height + 2 * $core_margin}] 2.16]
  return [list $die_width $die_height]
}
