connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# the top's own rows get the partitions' rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps are one track wide, because wider metal needs 72 nm to the reserved tracks
# beside it; VDD and VSS take the two free tracks between a pair of reserved ones
set strap_pitch 2.88
lassign [core_box] core_left
lassign [free_track_at $reserved_layer $reserved_track_phase [expr {$core_left + 0.5}]] first_track phase
if {$phase == 2} {
  set first_track [expr {$first_track + 0.128}]
}
puts "pdn: M7 straps from [format %.3f $first_track] um"
add_pdn_stripe -grid core -layer M7 -width 0.032 -spacing 0.032 -pitch $strap_pitch \
  -offset [expr {$first_track - $core_left}] -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# default M6-M7 vias stand 34 nm apart, under the 45 nm that the rules want
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# partitions bring their supplies on M6 straps, which the M7 straps cross
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {sch_channel sch_ingress} -halo [list $macro_halo $macro_halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# obstructions come after the grid, because pdngen shifts straps away from them
reserve_tracks $reserved_layer $reserved_track_phase
