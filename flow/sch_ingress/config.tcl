set target_utilization 0.52
# the ORT SRAMs are 42 um tall, and a 48 um block leaves a few rows under them
set die_height 48.6
set core_margin 1.08

set min_routing_layer M2
set max_routing_layer M6
set pin_layer_horizontal M4
set pin_layer_vertical M5
set supply_pin_layer M6

# completion logic and its east pins sit between the SRAMs and the east edge
set east_logic_width 10.8
set sram_gap 8.64

set macro_halo 1.08
set buffer_strip_width 4.32
set buffer_strip_density 50

set scan_chains {{0 clk} {1 clk} {2 clk} {3 clk}}
set synchronizer_pattern ""

# the ingress tree is padded at its root to the channel's insertion delay, so that the
# top's trunk reaches every partition pin at the same time
set clock_latency_reference sch_channel
