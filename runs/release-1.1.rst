Release 1.1 build
=================

The release was built by ``make signoff`` in a fresh clone of commit
``c6e1a15`` whose build folder was an empty directory, and then by ``make
handoff``, ``make check-handoff-sdc`` and ``make refresh-cases`` in the same
clone. ``make signoff`` synthesizes and lays out every level of version 1.0,
runs the 880 MHz ECO round and its proofs, applies the refresh change's
patch to a copy of the sources, synthesizes it, edits the revision's routed
channel with it and proves the result, signs off all eight configurations
with ``signoff run --release``, which leaves nothing open, and then runs the
project's own checks on the netlists of 1.0 and of the change. CI ran beside
it in another fresh clone of the same commit and passed 13 of 13 steps in
1,396 s.

Sign-off
--------

Sign-off of the eight configurations ran from 02:51 to 04:11 UTC. Times are
the wall time of each ``signoff run``, from the lines that ``make signoff``
prints around it, with CI running beside the first five.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Wall time (min:s)
     - Setup at SS (ps)
     - Hold at FF (ps)
     - IR drop, worst rail
     - Mutants caught (all, control)
     - Verdict
   * - ``sch_channel``
     - 8:39
     - +29.7
     - +8.6
     - 1.29%
     - 27, 18
     - PASS
   * - ``sch_ingress``
     - 7:14
     - +48.4
     - +10.7
     - 0.45%
     - 26, 18
     - PASS
   * - ``sch_top``
     - 12:32
     - +102.9
     - +11.0
     - 0.60%
     - 27, 17
     - PASS
   * - ``sch_channel_880``
     - 7:08
     - +14.3
     - +16.4
     - 1.32%
     - 27, 18
     - PASS
   * - ``sch_ingress_880``
     - 5:44
     - +42.3
     - +14.5
     - 0.45%
     - 26, 18
     - PASS
   * - ``sch_top_880``
     - 13:18
     - +62.7
     - +19.8
     - 0.61%
     - 27, 17
     - PASS
   * - ``sch_channel_refresh``
     - 7:53
     - +15.6
     - +16.2
     - 1.32%
     - 27, 18
     - PASS
   * - ``sch_top_refresh``
     - 11:53
     - +62.7
     - +19.8
     - 0.61%
     - 27, 17
     - PASS

Every run ended in SIGNOFF PASS with ``--release``. The checks not
applicable were lock (the lock is compared outside the clone), antenna (the
kit has no antenna rules), rebuilt, faults, and levels at the partitions.
Every figure that sign-off records lies within 2% of ``runs/signoff.csv``.

Before and after
----------------

.. list-table:: 880 MHz revision of 1.0 against 1.1, from this build
   :header-rows: 1

   * - Figure
     - 1.0 (880 MHz)
     - 1.1
   * - Streaming workload, least channel (column commands in 32 cycles)
     - 28.15
     - 28.40
   * - Channel instances (fill and taps left out)
     - 25,625
     - 25,957
   * - Channel setup at SS, hold at FF (ps)
     - +14.3, +16.4
     - +15.6, +16.2
   * - Top setup at SS, hold at FF (ps)
     - +62.7, +19.8
     - +62.7, +19.8
   * - Channel power on the streaming workload, TT (mW)
     - 7.20
     - 7.25
   * - Top power, partitions included (mW)
     - 44.77
     - 44.98
   * - Worst static drop, channel and top
     - 1.32%, 0.61%
     - 1.32%, 0.61%
   * - Share of the channel's instances that the change touched
     - 
     - 2.90% (483 added, 151 removed, 109 resized)

The channel's drop is set by the assumed 1.2 mW of its SRAM, so it does not
move with the logic's activity.

The project's own checks
------------------------

``make signoff`` runs the checks of version 1.0 on the 850 MHz and 880 MHz
netlists, and then those of the refresh change (``signoff-checks-refresh``)
on the change's channel with the revision's ingress and top. The change's
checks were also run beside ``make signoff`` in the same clone, from 04:39
to 05:05, so that their figures were in hand before the whole build ended;
the figures below are from that run. ``make signoff`` then ran them itself
and gave the same figures, and it ended with status 0 at 05:26 UTC, 2 h
36 min after it started. ``make handoff`` ran again after it and passed.

.. list-table::
   :header-rows: 1

   * - Check
     - 1.1
   * - Four-state reset simulation
     - passes on the routed netlists, no unknown sample on 59 control
       outputs over 500 cycles
   * - Scan shift through every chain
     - passes, 4 chains in the channel (1,028 flops in chain 0) and 24 at
       the top, over 1,228 cycles
   * - Flat timing, setup at SS and hold at FF
     - func +29.8 and +14.5 ps, shift +460.4 and +15.3 ps
   * - Clock balance, ingress against channel (limit 8 ps)
     - +7.5 ps at SS, +4.1 ps at FF
   * - Clock balance, partitions and ``cfg_clk`` against the top (limit
       30 ps)
     - -7.0 to +15.3 ps over SS and FF
   * - Targets (``check_targets.py --revision refresh``)
     - 34 passed, 0 failed; SLVT 2.5% in the channel, drop 0.61% at the top
       plus 1.32% in the channel

The flat figures of the 880 MHz revision in the same build are func +33.9
and +14.5 ps and shift +460.4 and +15.3 ps. The changed channel's own worst
flat setup path is 29.8 ps.

Hand-off
--------

``make handoff`` wrote ``rev850``, ``rev880`` and ``rev880_1.1``. The
manifest of ``rev880_1.1`` ties each level to the run that judged it::

  # signoff	sch_channel	sch_channel_refresh	SIGNOFF PASS	signoff 1.6d	its GDS and DEF as judged
  # signoff	sch_ingress	sch_ingress_880	SIGNOFF PASS	signoff 1.6d	its GDS and DEF as judged
  # signoff	sch_top	sch_top_refresh	SIGNOFF PASS	signoff 1.6d	its GDS, its DEF and 10 partition views as judged

``make check-handoff-sdc``, run beside ``make signoff`` once the packages
were made, failed 16 of 72 comparisons, as it is expected to: six of ``rev850``, five of ``rev880`` and five of ``rev880_1.1``, every
one a pessimistic output path, by the flow's clock reconvergence credit or
against the project's constraints at FF. ``make refresh-cases`` passed all
seven cases.

Not run here
------------

- ``make model-refresh`` ran in the working tree, not in this clone: the
  selftest passed 20 cases, and the pick model took 231 s of its 300 with
  the machine busy.
- The bad-input cases of the project's other checks ran in CI, and those of
  the timing checks (``check-cases-timing``) were not run in this build.
