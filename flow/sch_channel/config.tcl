set target_utilization 0.52
# height over width, for a partition about 65 um wide in the top's row
set aspect_ratio 1.42
set core_margin 1.08

set min_routing_layer M2
set max_routing_layer M6
set pin_layer_horizontal M4
set pin_layer_vertical M5
set supply_pin_layer M6

set scan_chain_count 4

# hold repair into the SRAM needs about five buffers per input beside its pins
set macro_halo 1.08
set buffer_strip_width 4.32
set buffer_strip_density 50

# chain index on scan_in and scan_out, and the clock port of its flops
set scan_chains {{0 clk} {1 clk} {2 clk} {3 clk}}
set synchronizer_pattern ""
