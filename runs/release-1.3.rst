Release 1.3 build
=================

Release 1.3 is to be signed off by one ``make signoff`` from a fresh clone
with an empty build folder, beside the lock, as releases 1.0 to 1.2 were.
The first such build, of commit ``a8f1cc6``, is recorded here. It did not
close the release, because the project's reserve check failed at the 1.3
top, and the fix (``02d92d1``) has so far run only on the working build.

Build of a8f1cc6
----------------

The clone was built with ``make -j4 SIGNOFF_CORES=4 signoff``, from 21:33
UTC, four configurations side by side at four cores each. Every run was made
with ``--release``, and ``lock`` passed in each. The wall time of each run:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Wall time
     - Verdict
   * - sch_channel
     - 26:05
     - SIGNOFF PASS
   * - sch_ingress
     - 21:56
     - SIGNOFF PASS
   * - sch_top
     - 49:30
     - SIGNOFF PASS
   * - sch_channel_880
     - 27:21
     - SIGNOFF PASS
   * - sch_ingress_880
     - 21:58
     - SIGNOFF PASS
   * - sch_top_880
     - 40:45
     - SIGNOFF PASS
   * - sch_channel_refresh
     - 33:03
     - SIGNOFF PASS
   * - sch_top_refresh
     - 40:11
     - SIGNOFF PASS
   * - sch_channel_spares
     - 38:46
     - SIGNOFF PASS
   * - sch_ingress_spares
     - 26:32
     - SIGNOFF PASS
   * - sch_top_spares
     - 34:12
     - SIGNOFF PASS
   * - sch_channel_power
     - 22:59
     - SIGNOFF PASS
   * - sch_ingress_power
     - 17:49
     - SIGNOFF PASS
   * - sch_top_power
     - 33:40
     - SIGNOFF PASS

The runs took longer than in the release 1.2 build, which ran three at five
cores each. The layouts of releases 1.2 and 1.3 came out byte for byte as
those of the working build, and release 1.2's as those of its release build
of ``c977daf``:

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
     - as planned without exact reach

``make signoff`` ended after 3 h 13 min with the project's own checks. Those
of releases 1.0, 1.1 and 1.2 passed (``check_targets.py`` 34, 43, 34 and 58
items, the four-state reset simulation, scan shift through every chain,
flat timing and clock balance). On release 1.3 the reset simulation, the
scan shift through all 32 chains, flat timing, clock balance (ingress +1.7
ps against the channel) and ``make power-lockstep`` with its five cases
passed, and ``check_targets.py`` failed one item::

  FAIL sch_top: reserve reach, worst 35.56 um (output396, to cluster 8), at most 33.0 um, over 7794 cells, 1803 exempt, 1 beyond
  check_targets: 57 passed, 1 failed

The planner's fix (run record Power recovery with clock gates, Reserve reach
at the top) came in ``02d92d1``, after this build had started. On the
working build the top's stage was run again with it, the reserve check
passed (58 items) and the top gave SIGNOFF PASS again, but no clean build of
it has run yet, and ``make handoff``, the hand-off SDC check and the cases
were stopped before they ran on this build.

Release 1.2 to release 1.3
--------------------------

Power is sign-off's estimate at TT (streaming) and the same check alone on
the idle and mixed workloads of the run record Power breakdown of release
1.2; the top's idle and mixed figures add its own cells to four channels and
the ingress on the same workload. The clock network counts the clock
buffers, gates and register clock pins. The 1.3 top is the one planned with
exact reach, signed off on the working build at ``edb9906``.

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
     - 39.86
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
gate. The top's own cells on the idle and mixed workloads were measured
before its reserve was planned anew, which moved only spares, whose power is
leakage alone (0.0003 mW).
