proc partition_master {name} {
  return [[ord::get_db] findMaster $name]
}

proc master_size {master} {
  return [list [to_um [$master getWidth]] [to_um [$master getHeight]]]
}

# channels in a row along the south edge, the ingress above the middle two, about 2:1 overall
proc level_outline {core_area} {
  global partition_margin partition_gap core_margin
  lassign [master_size [partition_master sch_channel]] channel_width channel_height
  lassign [master_size [partition_master sch_ingress]] ingress_width ingress_height
  set width [expr {2 * $partition_margin + 4 * $channel_width + 3 * $partition_gap}]
  set height [expr {2 * $partition_margin + $channel_height + $partition_gap + $ingress_height}]
  set die_width [snap_up $width 0.432]
  set die_height [snap_up [expr {max($height, $die_width / 2)}] 2.16]
  return [list $die_width $die_height]
}


# routing obstructions over every third vertical track across the whole outline
proc reserve_tracks {layer_name phase} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set half_width [expr {[$layer getWidth] / 2}]
  set die [$block getDieArea]
  set count 0
  foreach x [[$block findTrackGrid $layer] getGridX] {
    if {$count % 3 == $phase} {
      odb::dbObstruction_create $block $layer [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] [$die yMax]
    }
    incr count
  }
  puts "floorplan: [expr {($count + 2 - $phase) / 3}] of $count $layer_name tracks reserved"
}

# centre of the first free track of the layer at or beyond a position
proc free_track_at {layer_name phase position} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set count 0
  foreach x [[$block findTrackGrid $layer] getGridX] {
    if {[to_um $x] >= $position && $count % 3 != $phase} {
      return [list [to_um $x] [expr {$count % 3}]]
    }
    incr count
  }
  error "floorplan: no free $layer_name track beyond $position"
}
