Release 1.3 build
=================

Release 1.3 was built by ``make -j4 SIGNOFF_CORES=4 signoff`` in a fresh
clone of commit ``4c391c9`` with an empty build folder, beside the lock, so
that every ``--release`` run compared the locked limits, testbench, patch and
design descriptions (``lock`` passed in all fourteen runs). It started at
01:18 UTC on 2026-12-25 and ran four configurations side by side on four
cores each. All fourteen configurations gave SIGNOFF PASS by 03:28 UTC, and
the project's own checks on the netlists of 1.0 to 1.3 followed in the same
``make``, which ended with status 0 at 04:17 UTC (2 h 59 min in all). The
excerpts ``signoff-<configuration>.txt`` beside this record are written by
``make excerpts`` from this build's reports. Those of releases 1.0 to 1.2
match the excerpts of the release 1.2 build line for line but for the
seconds that each check took.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Wall time (min:s)
     - Setup at SS (ps)
     - Hold at FF (ps)
     - IR drop
     - Verdict
   * - ``sch_channel``
     - 25:03
     - +29.7
     - +8.6
     - 1.29%
     - SIGNOFF PASS
   * - ``sch_ingress``
     - 18:40
     - +48.4
     - +10.7
     - 0.45%
     - SIGNOFF PASS
   * - ``sch_top``
     - 34:20
     - +102.9
     - +11.0
     - 0.60%
     - SIGNOFF PASS
   * - ``sch_channel_880``
     - 24:13
     - +14.3
     - +16.4
     - 1.32%
     - SIGNOFF PASS
   * - ``sch_ingress_880``
     - 19:05
     - +42.3
     - +14.5
     - 0.45%
     - SIGNOFF PASS
   * - ``sch_top_880``
     - 33:46
     - +62.7
     - +19.8
     - 0.61%
     - SIGNOFF PASS
   * - ``sch_channel_refresh``
     - 24:39
     - +15.6
     - +16.2
     - 1.32%
     - SIGNOFF PASS
   * - ``sch_top_refresh``
     - 34:14
     - +62.7
     - +19.8
     - 0.61%
     - SIGNOFF PASS
   * - ``sch_channel_spares``
     - 23:42
     - +15.1
     - +16.3
     - 1.32%
     - SIGNOFF PASS
   * - ``sch_ingress_spares``
     - 18:48
     - +42.3
     - +14.5
     - 0.46%
     - SIGNOFF PASS
   * - ``sch_top_spares``
     - 32:56
     - +62.7
     - +19.8
     - 0.61%
     - SIGNOFF PASS
   * - ``sch_channel_power``
     - 22:55
     - +17.3
     - +14.6
     - 1.32%
     - SIGNOFF PASS
   * - ``sch_ingress_power``
     - 18:26
     - +32.9
     - +14.9
     - 0.46%
     - SIGNOFF PASS
   * - ``sch_top_power``
     - 34:56
     - +82.9
     - +18.0
     - 0.56%
     - SIGNOFF PASS

The layouts of releases 1.0 to 1.2 came out byte for byte as released, and
the 1.3 partitions as in the earlier build of ``a8f1cc6`` below:

.. list-table:: ``final.def``, first 16 hex digits of the sha256
   :header-rows: 1

   * - Level
     - Release 1.2
     - Release 1.3
   * - sch_channel
     - 78bb862b176ff4cc
     - 3f998916aafb7122
   * - sch_ingress
     - a53c9073fde536ae
     - 349954d545f803b1
   * - sch_top
     - 298d40f099003ba1
     - 183979d97e9e8cd6

The 1.3 top gave the figures of its sign-off on the working build at
``edb9906`` (40.334 mW, setup +82.9 ps, hold +18.0 ps, IR drop 0.56%).

Project's own checks
--------------------

Every check passed on every revision. On release 1.3:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Four-state reset simulation (``xprop.py``)
     - pass on the RTL and the netlists
   * - Scan shift through every chain
     - pass, 4 chains in each partition and 24 at the top (1,207 cycles)
   * - Flat timing, func
     - setup at SS +32.9 ps (``u_ingress``), hold at FF +14.6 ps (channels)
   * - Flat timing, shift
     - setup at SS +415.0 ps, hold at FF +16.0 ps
   * - Clock balance at SS and FF
     - ingress +1.7 ps against the channel; partitions and cfg_clk -12.9 to
       +17.8 ps against the top's clk registers; SRAMs 17.0 ps or more after
   * - ``check_targets.py --revision power``
     - 58 passed, 0 failed, reserve reach at the top 29.67 um at worst
   * - ``make power-lockstep`` and its five cases
     - pass, and each case fails the lockstep as it must

``check_targets.py`` passed 34, 43, 34 and 58 items on 1.0, the revision,
1.1 and 1.2, and 58 on 1.3.

Hand-off and cases
------------------

After ``make signoff``, in the same clone:

- ``make handoff`` ended with status 0 at 04:38 UTC and wrote the packages
  ``rev850`` (37 files), ``rev880``, ``rev880_1.1``, ``rev880_1.2`` and
  ``rev880_1.3`` (38 files each), each marked with commit ``4c391c9``
  (clean).
- ``make check-handoff-sdc`` failed 26 of 120 comparisons: the 21 of the
  release 1.2 build, with the same figures, and five in ``rev880_1.3``, all
  pessimistic. Two are the flow's reconvergence credit at an output port,
  and three are FF comparisons against the project's constraints, 10.4 to
  19.4 ps worse (run record Self-contained constraints for the hand-off)::

    FAIL sch_channel rev880_1.3 func SS setup: slack 7.90 ps at wfree_wbuf[1], flow's final report: 16.00 ps at refi_hold[3]$_DFF_P_, pessimistic by 8.10 ps, the flow's reconvergence credit of 8.20 ps at that port
    FAIL sch_ingress rev880_1.3 func SS setup: slack 13.36 ps at cpl_wbuf[5], flow's final report: 22.30 ps at u_done.g_group[5].bits[24]$_SDFF_PP0_, pessimistic by 8.94 ps, the flow's reconvergence credit of 9.40 ps at that port
    FAIL sch_channel rev880_1.3 func FF setup: slack 128.36 ps at dfi_col_bank[0], project's constraints: 147.78 ps at dfi_col_bank[0], pessimistic by 19.42 ps
    FAIL sch_ingress rev880_1.3 func FF setup: slack 138.24 ps at cpl_wbuf[5], project's constraints: 156.34 ps at cpl_wbuf[5], pessimistic by 18.10 ps
    FAIL sch_top rev880_1.3 func FF setup: slack 296.82 ps at scan_out[19], project's constraints: 307.25 ps at u_channel3/scan_in[3], pessimistic by 10.43 ps

- ``make spares-cases`` passed all six bad inputs, ``make handoff-cases``
  all ten and ``make refresh-cases`` all seven wrong refresh rules, by 04:46
  UTC.

Earlier build of a8f1cc6
------------------------

A first clean build, of commit ``a8f1cc6`` on 2026-12-24 from 21:33 UTC,
also gave SIGNOFF PASS with ``--release`` at all fourteen configurations in
3 h 13 min, with the same layouts of 1.0 to 1.2 and of the 1.3 partitions.
Its own checks failed one item at the 1.3 top::

  FAIL sch_top: reserve reach, worst 35.56 um (output396, to cluster 8), at most 33.0 um, over 7794 cells, 1803 exempt, 1 beyond
  check_targets: 57 passed, 1 failed

The planner's fix (run record Power recovery with clock gates, Reserve reach
at the top) came in ``02d92d1``, and the build above is the first clean one
with it. Hand-off and the cases did not run on that build.

Release 1.2 to release 1.3
--------------------------

Power is sign-off's estimate at TT (streaming) and the same check alone on
the idle and mixed workloads of the run record Power breakdown of release
1.2. The top's idle and mixed figures add its own cells to four channels and
the ingress on the same workload. The clock network counts the clock
buffers, gates and register clock pins. All figures are from the build of
``4c391c9`` above.

.. list-table::
   :header-rows: 1

   * - Figure
     - Channel 1.2
     - Channel 1.3
     - Ingress 1.2
     - Ingress 1.3
     - Top 1.2
     - Top 1.3
   * - ``power_mw``, streaming
     - 7.255
     - 6.374
     - 14.830
     - 13.662
     - 45.005
     - 40.334
   * - ``power_mw``, idle with refresh
     - 6.060
     - 5.619
     - 13.139
     - 11.701
     - 37.85
     - 34.64
   * - ``power_mw``, mixed
     - 7.014
     - 6.409
     - 14.205
     - 13.149
     - 43.34
     - 39.87
   * - clock network, streaming (mW)
     - 2.786
     - 1.880
     - 3.484
     - 2.197
     - 0.687
     - 0.698
   * - clock gates
     - 66
     - 174
     - 537
     - 573
     - 27
     - 27
   * - placed cells
     - 26,339
     - 27,337
     - 18,289
     - 18,646
     - 10,048
     - 9,996
   * - instances changed against 1.2
     - 
     - 3,148 added, 2,151 removed, 17,358 resized
     - 
     - 3,262 added, 2,906 removed, 10,242 resized
     - 
     - a new layout
   * - setup at SS, 880 MHz (ps)
     - +15.1
     - +17.3
     - +42.3
     - +32.9
     - +62.7
     - +82.9
   * - hold at FF (ps)
     - +16.3
     - +14.6
     - +14.5
     - +14.9
     - +19.8
     - +18.0
   * - SLVT share
     - 2.5%
     - 3.3%
     - 1.1%
     - 1.2%
     - 13.4%
     - 11.3%
   * - static IR drop
     - 1.32%
     - 1.32%
     - 0.46%
     - 0.46%
     - 0.61%
     - 0.56%
   * - utilization placed
     - 57.5%
     - 59.2%
     - 57.3%
     - 58.6%
     - 67.6%
     - 67.6%

The instances changed are those that sign-off's frozen check counts against
release 1.2's layout, by name. The channel's 174 clock gates are the first
build's 146, plus the 29 row gates of the dependency matrix, less its one
gate. The idle and mixed figures are from ``make power-breakdown power-workloads``, run in the same
clone after the cases (26 min). The top's mixed figure reads 0.01 mW above
the working build's, whose top was measured before its reserve was planned
with exact reach.
