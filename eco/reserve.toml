# ECO reserve of release 1.2, as the specification derives it (ECO reserve)

# one standard cluster; a dense cluster holds each of these twice. A cluster with no register of its
# level within reach holds no flops, because a spare flop needs a leaf of the clock tree and a chain
tie = "TIELOx1_ASAP7_75t_R"
cluster = [
  { master = "INVx1_ASAP7_75t_L", count = 8 },
  { master = "BUFx2_ASAP7_75t_L", count = 1 },
  { master = "BUFx4_ASAP7_75t_L", count = 1 },
  { master = "NAND2x1_ASAP7_75t_L", count = 3 },
  { master = "NOR2x1_ASAP7_75t_L", count = 3 },
  { master = "AOI21x1_ASAP7_75t_L", count = 1 },
  { master = "OAI21x1_ASAP7_75t_L", count = 1 },
  { master = "AOI22x1_ASAP7_75t_L", count = 2 },
  { master = "OAI22x1_ASAP7_75t_L", count = 2 },
  { master = "AO22x2_ASAP7_75t_L", count = 2 },
  { master = "OA21x2_ASAP7_75t_L", count = 1 },
  { master = "AO32x2_ASAP7_75t_L", count = 2 },
  { master = "XOR2x2_ASAP7_75t_L", count = 1 },
  { master = "TIEHIx1_ASAP7_75t_L", count = 1 },
  { master = "SDFHx1_ASAP7_75t_R", count = 3 },
]

# manhattan distance from a cell's centre to every spare of a cluster: the shortest reach of the gate
# spares for a detour of a tenth of the revision's period at SS on M2, which eco/spare_reach.py
# derives from the kit's tables (33.3 um, NAND2x1)
reach_um = 33.0

# a cluster's spares spread this far from its centre once they are legal, so clusters are planned
# that much tighter; a centre also keeps this margin inside the places that the keep-outs leave
cluster_spread_um = 5.0
centre_margin_um = 3.0

# spares stay this far from the die edge (the core margin and the first rows; port cells that stand
# deeper are not kept out), from an SRAM (its halo, and on its pin side the hold-buffer strip as
# well) and from a partition at the top (the plain channels between partitions)
edge_keepout_um = 3.0
macro_halo_um = 2.0
macro_pin_side_um = 6.5
partition_keepout_um = 6.0

# cluster equivalents of each level (a dense cluster counts twice); the channel's eight hold about two
# fifths of the refresh change's gates and flops, the others scale by their cell counts, and the
# reach can ask for more
[level.sch_channel]
equivalents = 8
# the pick loop (queue, age matrix and ready bits) and the refresh sequencer
dense = ["u_queue.*", "u_refresh.*"]

[level.sch_ingress]
equivalents = 6
# the outstanding-request table's control
dense = ["u_table.*"]

[level.sch_top]
equivalents = 3
dense = []
