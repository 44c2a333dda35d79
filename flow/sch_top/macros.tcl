set channels {}
set ingress ""
foreach inst [block_instances] {
  switch [[$inst getMaster] getName] {
    sch_channel { lappend channels $inst }
    sch_ingress { set ingress $inst }
  }
}
if {[llength $channels] != 4 || $ingress eq ""} {
  error "floorplan: expected four channels and one ingress"
}

# one orientation for all four channels, so that their pins line up
lassign [master_size [partition_master sch_channel]] channel_width channel_height
set y $partition_margin
set x $partition_margin
foreach channel $channels {
  place_block_macro $channel [snap_up $x 0.432] [snap_up $y 2.16] R0
  set x [expr {$x + $channel_width + $partition_gap}]
}

# ingress centred over channels 1 and 2, one plain channel above the row
lassign [master_size [partition_master sch_ingress]] ingress_width ingress_height
set middle [expr {$partition_margin + 2 * $channel_width + 1.5 * $partition_gap}]
set x [snap_down [expr {$middle - $ingress_width / 2}] 0.432]
set y [snap_up [expr {$partition_margin + $channel_height + $partition_gap}] 2.16]
place_block_macro $ingress $x $y R0
