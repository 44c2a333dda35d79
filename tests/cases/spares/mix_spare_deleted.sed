# the last inverter of cluster 3 gone, with its pin on the tie net
/^    - spare_c3_INVx1_4 /d
s/ ( spare_c3_INVx1_4 A )//g
