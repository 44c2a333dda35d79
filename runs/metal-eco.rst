Metal-only ECO of release 1.4
=============================

Release 1.4 limits the watermarks that the top drives to the channels to
min(``WM_HIGH``, 29) and min(``WM_LOW``, 28) and sets ``ID`` to 0x5343_4802
(Specification, Watermark limit). It is the first change made with the ECO
reserve of release 1.2: a stage on release 1.3's routed top
(``eco/metal.tcl`` with the gates of ``eco/metal_fix.tcl``, ``make metal``)
that uses spare cells only and routes only the nets that change. The channel
and the ingress are release 1.3's. This record covers the stage's runs on
the working tree, each on the top of the release 1.3 build. Slack is at 880
MHz on the stage's own extraction unless sign-off is named.

The final stage
---------------

The stage used 29 spares, 17 in cluster 9 beside the watermark registers and
12 in cluster 3 beside the read-data registers, and the tie net of cluster 9
for bit 5 of both watermarks. It moved 26 loads to the new signals, routed
79 nets again and added, moved, removed and resized no cell::

  metal start: setup 76.8 ps (tns 0.0), hold 18.1 ps, 0 violations
  metal: setup 76.5 ps (tns 0.0), hold 18.1 ps; 29 spares used, 334 left; 0 cells added, 0 moved, 0 removed, 0 resized, 79 nets rerouted, 0 violations

The worst path of the fix is ``u_regs.cfg_wm_low[5]`` to
``u_channel3/cfg_wm_low[0]`` at +76.5 ps. Sign-off gives the top's worst
setup at +82.9 ps and hold at +18.0 ps, both those of release 1.3, on the
same ``u_perf.latency_sum`` and scan paths, so no path of the fix is among
the top's worst and no margin was given away.

The gate of each function, its spare and the nets that it joins are in the
stage's ``reports/metal.gates.tsv`` and the spare map of release 1.4
(``doc/spare_map_1.4.rst``). The loads that moved are in
``reports/metal.moves.tsv``, and the rerouted nets in
``reports/metal.rerouted.txt``: the 29 new nets, the two tie nets whose
spares gave inputs or took loads, the registers' nets that the gates now
read, and the branch nets whose first buffers left them.

Mask list
---------

``make mask-list`` compares every layer of each level's GDS with release
1.3's (``scripts/mask_list.py``), cell by cell and then, for each wire or
via layer that differs, as the merged mask of the whole level. The channel
and the ingress are the same files. At the top only wire and via layers
differ. The new VIA12 placements put M1 shapes into the top cell, but each
lies within a cell pin, so the merged M1 mask is that of release 1.3, and
the router drew no M1 wire (the M1 segments of the DEF's nets, compared net
by net)::

  sch_top: M1 (19/0) differs (wire or via layer), 0 shapes removed and 0 added, 187 placements of cells that draw on it removed or added, in sch_top; its mask, all shapes merged, is the same
  sch_top: M2 (20/0) differs (wire or via layer), 180 shapes removed and 245 added, 511 placements of cells that draw on it removed or added, in sch_top; its mask differs in 252 polygons (2.815 um2)
  sch_top: V1 (21/0) differs (wire or via layer), 0 shapes removed and 0 added, 187 placements of cells that draw on it removed or added, in sch_top; its mask differs in 187 polygons (0.061 um2)
  sch_top: M7 (70/0) differs (wire or via layer), 2 shapes removed and 14 added, 26 placements of cells that draw on it removed or added, in sch_top; its mask differs in 12 polygons (1.069 um2)
  mask_list: 0 base layers differ

The masks that change are therefore V1 to V6 and M2 to M7. Sign-off's frozen
check counts each new VIA12 as a change of M1 (62 nets on the first layout),
so the frozen table of ``sch_top_metal`` holds base layers, placement, ports,
pins, pin order and outline, and leaves M1 out with that reason.

The case ``metal_masks_of_a_new_layout`` of ``make metal-cases`` compares
release 1.3's top with release 1.2's, which was laid out anew, and the list
fails on its base layers as it should.

Runs that decided the stage
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 8 42 20 30

   * - Run
     - Stage as run
     - Result
     - Cause and the change that followed
   * - 1
     - The first gate list, three gate levels for every bit, reach measured
       from the spare to every load that the gate takes over
     - no spare for ``high_1`` within 33 um
     - The root of bit 1 drives ``rebuffer2083`` 22 um east of it, 37 um
       from cluster 9. The reach was then measured from the old driver, whose
       wires the gate takes over.
   * - 2
     - as 1, reach from the old driver
     - no spare for the second AOI21
     - Cluster 9 is a standard cluster with one AOI21, two AO22 and one
       OA21. Each function was allowed several kinds (a pin left on the tie
       net, or an input on two pins).
   * - 3
     - as 2, with substitute kinds
     - no spare for ``id_0`` within reach
     - The read-data logic of bits 0 and 1 stands 37 to 50 um east of the
       read-address registers. ``ID``'s gates were cut in at the read-data
       registers' D pins, and a spare is in reach of a net when one of its
       pins is.
   * - 4
     - every tree moved from the register's inverter, read-back taps moved up
       to the root
     - routed clean, setup -6.3 ps
     - ``u_regs.cfg_wm_low[2]``'s INVx1 took 78.7 ps with the taps. Each
       channel branch was then cut below the last net that also feeds other
       logic.
   * - 5
     - branch cuts, three gate levels
     - +53.6 ps
     - Three levels of x1 gates. The two-level form of the review (Design
       review, W1), with most inputs on QN.
   * - 6
     - two levels
     - +20.3 ps
     - ``cfg_wm_low[5]``'s QN drove five loads (129.7 ps) and an AOI22 in
       place of a NOR2 drove the far branch with a 71 ps slew. Bits 1 and 0
       were given an x2 cell at the end and placed first.
   * - 7
     - two levels, x2 ends, the high watermark's gates first
     - no spare for ``low_2``
     - Cluster 9 had no NAND-like cell left. ``low_2`` became an OR2 on an
       AO32, and an AND-OR may take the OA21.
   * - 8
     - as 7, with those two changes
     - +76.5 ps
     - kept
   * - 9
     - as 8, the low watermark's bit 0 first
     - +54.0 ps
     - The low bit 0 then drove from an AO22 and its y5 inverter had seven
       loads (78.0 ps). The order of run 8 was kept, and the gate list says
       why.
   * - 10
     - as 8, proved against the patched RTL
     - not equivalent at ``axi_rdata[1]``
     - The read-data register's input also clears in the register block's
       reset, and the new select set bit 1 there when ``read_address`` was 0.
       The select is now and-ed with the synchronized reset through a spare
       inverter (29 spares, 79 nets, +76.5 ps), and the proof passes.
   * - 11
     - the bench with ``+test=watermarks`` as a run of its own
     - design check failed, 13 runs against at most 12
     - The test runs after ``+test=fairness`` (``+then=watermarks``).
   * - 12
     - whole sign-off of ``sch_top_metal`` in the working build
     - 29 checks passed, ``levels`` and ``record`` failed
     - The partitions' GDS had been streamed again and no longer matched
       their runs, and the run table had no row for the configuration. Both
       partitions were signed off again, the top's run follows them in
       ``make signoff``, and a run with ``--record`` wrote the row.

Sign-off and the project's checks
---------------------------------

A whole sign-off of ``sch_top_metal`` in the working build of ``9badfcc``,
run with ``--record`` after ``sch_channel_power`` and ``sch_ingress_power``
had been signed off again on the same build, gave::

  PASS  frozen       6 of 6 items passed
  PASS  equiv        ... 979 of 979 registers' next states proved equal to the synthesised netlist
  PASS  ir           drop/VDD 0.56314 % (at most 1.5)
  PASS  power        total 40.33 mW on the run test=stream_workload +clock_ns=1.13636, mode func, corner TT
  SIGNOFF PASS sch_top_metal: 30 passed; not applicable: antenna, rebuilt, faults, record

``make signoff-checks-metal`` then passed on the netlists of release 1.4:
the four-state reset simulation, scan shift through all 24 chains of the top
and the four of each partition, flat timing (func +32.9 and +14.6 ps, shift
+415.0 and +16.0 ps, as release 1.3), clock balance (within 0.1 ps of
release 1.3 at every group), the mask list, ``metal-cases``,
``metal-bench-cases`` and ``check_targets.py --revision metal`` (58 passed,
the top's reserve with 334 free spares and the fix's 29 counted as used,
worst reach 29.67 um). The clean build of 1.0 to 1.4 is recorded apart.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - channel 1.3 and 1.4
     - ingress 1.3 and 1.4
     - top 1.3
     - top 1.4
   * - setup at SS, 880 MHz, sign-off (ps)
     - +17.3
     - +32.9
     - +82.9
     - +82.9
   * - hold at FF, sign-off (ps)
     - +14.6
     - +14.9
     - +18.0
     - +18.0
   * - setup TNS (ps)
     - 0
     - 0
     - 0
     - 0
   * - instances changed
     - none
     - none
     - 
     - none added, moved, removed or resized; 29 spares joined
   * - spares left
     - 384
     - 384
     - 363
     - 334
   * - power, streaming workload at TT (mW, estimate)
     - 6.374
     - 13.662
     - 40.334
     - 40.334
   * - static IR drop
     - 1.32%
     - 0.46%
     - 0.56%
     - 0.56%
   * - nets routed again
     - none
     - none
     - 
     - 79
