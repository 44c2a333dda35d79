set partition_levels {sch_channel sch_ingress}

# used for placement density only, since the partitions set the outline
set target_utilization 0.52
set core_margin 1.08
set partition_margin 4.32
# plain channels between partitions, 12 um at most
set partition_gap 10.8

set min_routing_layer M2
set max_routing_layer M7
set pin_layer_horizontal M4
set pin_layer_vertical M5
set supply_pin_layer M7

set macro_halo 1.08

set scan_chains {{20 clk} {21 clk} {22 cfg_clk} {23 cfg_clk}}
set synchronizer_pattern {*sync.first*}

# one M7 track in three is kept for chip wiring over the block
set reserved_layer M7
set reserved_track_phase 0

# cfg_clk comes in on its own port with clk's edges, so its tree is delayed to clk's arrival
set clock_followers {cfg_clk cfg_clk clk}
