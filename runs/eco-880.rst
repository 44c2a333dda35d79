880 MHz revision, ECO round 1
=============================

The second revision runs ``clk`` at 1136.36 ps and ``cfg_clk`` at twice that,
with every port budget at the same share of the period. It is reached by one
timing ECO round on each level's frozen routed database
(``eco/timing_880.tcl``, ``make eco``), partitions first and the top on the
revised partitions' views. Each round was proved equivalent to the frozen RTL
(``make equiv-eco-<level>``) and signed off with the revision's own
configuration (``signoff/<level>_880.toml``).

Start
-----

Because the first revision's repair already aimed at 1136.36 ps, the frozen
databases met the revision's setup before any change. Sign-off's timing
checks on them, with the revision's constraints (``--only timing``), gave:

.. list-table:: Frozen databases at 880 MHz, sign-off timing (ps)
   :header-rows: 1

   * - Level
     - Setup at SS
     - TNS
     - Hold at FF
   * - ``sch_channel``
     - +15.7
     - 0
     - +8.6
   * - ``sch_ingress``
     - +38.4
     - 0
     - +10.7
   * - ``sch_top``
     - +62.8
     - 0
     - +11.0

The top's figure was read with the frozen partition views. Hold was the thin
side, as in the first revision. Its worst endpoints are scan inputs fed
straight from the previous flop of a chain (``act_ready`` of bank 2 to
``SI`` of bank 11's in the channel), which the functional constraints time
with ``scan_en`` held at 0 and the shift mode times at every corner.

Round
-----

The round's targets are 15 ps of setup at SS and 15 ps of hold at FF on the
flow's own extraction. Flops, clock gates, macros, partitions and the clock
nets are held. The repair uses sizes, threshold swaps and buffers only. Setup
stayed where it was, because the channel's worst paths are the ``cfg_*``
inputs at 65% of the period through their own hold buffers, which the round
could not take back without breaking hold:

.. code-block:: text

   [INFO RSZ-0094] Found 8 endpoints with setup violations.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 16 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 307 hold buffers.
   [INFO RCX-0911] Round 1 kept: setup slack 11.346, total 0.000, hold slack 16.560, pins at or over limits 0.

Of the channel's 307 new buffers, 288 drive a scan input, so most of the
round widened the scan chains' hold margin. No start cell moved in the
channel, nine moved in the ingress, and no router or antenna violation was
left at any level.

.. list-table:: Round 1 by level (flow extraction, ps; instances without fill and taps)
   :header-rows: 1

   * - Level
     - Setup before
     - Setup after
     - TNS after
     - Hold before
     - Hold after
     - Added
     - Resized
     - Changed
   * - ``sch_channel``
     - 11.4
     - 11.3
     - 0
     - 8.5
     - 16.6
     - 307
     - 49
     - 1.41% of 25,318
   * - ``sch_ingress``
     - 18.8
     - 18.7
     - 0
     - 12.7
     - 15.5
     - 294
     - 29
     - 1.83% of 17,613
   * - ``sch_top``
     - 58.4
     - 58.4
     - 0
     - 10.4
     - 20.1
     - 166
     - 80
     - 2.58% of 9,552

No instance was removed. In the partitions every resized cell is a ``BUFx2``
that became a ``BUFx4``. In the top, 68 SLVT ``BUFx3`` cells were swapped to
RVT (41 ``BUFx4`` and 27 ``BUFx2``) to slow hold paths, so the top's SLVT
share fell from 14.3% to 13.4%. The partitions' stayed at 2.4% and 1.1%.
``check_targets.py --revision 880`` counts the changes from the DEFs again
and holds them to 3%, with no register, clock gate, macro or partition
changed. A rerun of ``make eco`` gave DEFs with the same sha256.

Sign-off
--------

.. list-table:: Whole sign-off of the revision (ps)
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS
     - Hold at FF
     - IR drop
     - Cells added, resized (sign-off's frozen check)
     - Time, memory
   * - ``sch_channel_880``
     - SIGNOFF PASS
     - +14.3
     - +16.4
     - 1.32%
     - 307, 49
     - 11:16, 4.3 GB
   * - ``sch_ingress_880``
     - SIGNOFF PASS
     - +42.3
     - +14.5
     - 0.45%
     - 294, 29
     - 8:38, 3.3 GB
   * - ``sch_top_880``
     - SIGNOFF PASS
     - +62.7
     - +19.8
     - 0.61%
     - 166, 80
     - 12:40, 8.1 GB

The first whole runs of the partitions failed ``power`` and ``ir``, because
the streaming workload ran at the 850 MHz period while the revision signs off
at 1136.36 ps:

.. code-block:: text

   fail period/clk: the workload test=stream_workload runs clk at 1.178 ns, and the mode func signs it off at 1.1364 ns; pass the bench that period in power.workload

The revision's configurations now run the workload with
``+clock_ns=1.13636``. The same runs also failed ``record``, since the
revision had no row in ``runs/signoff.csv`` yet, and the runs above were made
with ``--record``. The first whole run of the top then failed ``power`` on its
second clock:

.. code-block:: text

   fail period/cfg_clk: the workload test=stream_workload +clock_ns=1.13636 runs cfg_clk at 2.276 ns, and the mode func signs it off at 2.3529 ns; pass the bench that period in power.workload

The design description of the frozen top gives ``cfg_clk`` at 2.35294 ns,
which the power check holds the workload to. The revision's top now has a
description of its own (``designs/sch_top_880.json``) with both clocks at
880 MHz, and passed. All three runs above are on the files of commit
``4b826a9``. The excerpts in ``runs/signoff-<level>_880.txt`` are now
those of the release 1.3 build, which gave the same items and figures.

Own checks
----------

Scan shift through every chain of each revised level (``make
scan-shift-880``, which takes the chains from the frozen layout's logs)
passed, with the top's 24 chains over 1,200 cycles.

The four-state reset simulation (``make xprop-880``) ran on the revision's
routed netlists of all three levels and passed, with no unknown sample on
the 59 control outputs over 500 cycles from reset release.
