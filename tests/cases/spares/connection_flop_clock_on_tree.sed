# the clock pin of a spare flop of cluster 1 taken off its tie net and put on the root of the clock tree
s/ ( spare_c1_SDFHx1_0 CLK )//g
/^    - clk ( PIN clk ) /s/ + USE CLOCK/ ( spare_c1_SDFHx1_0 CLK ) + USE CLOCK/
