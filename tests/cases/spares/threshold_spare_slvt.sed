# one spare of cluster 2 on its SLVT twin
s/^\(    - spare_c2_NAND2x1_0 NAND2x1_ASAP7_75t_\)L /\1SL /
