Release 1.2 build
=================

The release was built by ``make -j3 signoff`` in a fresh clone of commit
``c8532ef`` with an empty build folder, in a place where sign-off's lock
check could compare the locked limits, testbench, patch and design
descriptions, so that every ``--release`` run compared them (``lock`` passed
in all eleven runs). It started at 09:21 UTC, ran three configurations side
by side on 5 cores each, and stopped at 11:01 UTC, when ``sch_top_spares``
failed. ``make handoff`` then failed on that verdict, and ``make
spares-cases``, ``make handoff-cases`` and ``make refresh-cases`` passed all
their cases in the same clone. CI passed 13 of 13 steps in another fresh
clone of the same commit (1,349 s).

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
     - 20:24
     - +29.7
     - +8.6
     - 1.29%
     - PASS
   * - ``sch_ingress``
     - 16:01
     - +48.4
     - +10.7
     - 0.45%
     - PASS
   * - ``sch_top``
     - 30:23
     - +102.9
     - +11.0
     - 0.60%
     - PASS
   * - ``sch_channel_880``
     - 20:31
     - +14.3
     - +16.4
     - 1.32%
     - PASS
   * - ``sch_ingress_880``
     - 15:28
     - +42.3
     - +14.5
     - 0.45%
     - PASS
   * - ``sch_top_880``
     - 30:36
     - +62.7
     - +19.8
     - 0.61%
     - PASS
   * - ``sch_channel_refresh``
     - 20:51
     - +15.6
     - +16.2
     - 1.32%
     - PASS
   * - ``sch_top_refresh``
     - 31:57
     - +62.7
     - +19.8
     - 0.61%
     - PASS
   * - ``sch_channel_spares``
     - 20:25
     - +15.1
     - +16.3
     - 1.32%
     - PASS
   * - ``sch_ingress_spares``
     - 16:26
     - +42.3
     - +14.5
     - 0.46%
     - PASS
   * - ``sch_top_spares``
     - about 28
     - +62.7
     - +19.8
     - 0.61%
     - FAIL (record)

``sch_top_spares`` passed every check but record::

  FAIL  record       18 of 19 items passed, 0 s
          fail power_mw: 45.005, recorded as 1.1554 (within 0.0231)

The top's power counts each partition copy with its own run's power only
when those runs have passed on the same GDS. The top's ``--record`` run had
been started beside its partitions' runs, so it recorded the top's own
1.155 mW, the same fault that release 1.1 met and mended for its own top.
The release run, after its partitions, read 45.005 mW. The record is written
again by a run after the partitions (commit after ``c8532ef``), and the
top's run is repeated in the same clone.

Before and after
----------------

.. list-table:: Release 1.1 against 1.2, from this build
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
   * - Spares and tie cells, channel, ingress, top
     - none
     - 352 and 31, 352 and 32, 305 and 30
   * - Decap cells, channel, ingress, top
     - none
     - 13,836, 9,734, 52,110
   * - Placed cells, channel, ingress, top
     - 25,956, 17,905, 9,713
     - 26,339, 18,289, 10,048
   * - Cell area (um2), channel, ingress, top
     - 3,757.8, 2,719.0, 1,138.3
     - 3,801.2, 2,762.5, 1,172.3
   * - Utilization, channel, ingress, top
     - 56.8%, 56.6%, 67.5%
     - 57.5%, 57.3%, 67.6%
   * - Setup at SS, channel, ingress, top (ps)
     - +15.6, +42.3, +62.7
     - +15.1, +42.3, +62.7
   * - Hold at FF, channel, ingress, top (ps)
     - +16.2, +14.5, +19.8
     - +16.3, +14.5, +19.8
   * - Power on the streaming workload, TT, channel, ingress, top with partitions (mW)
     - 7.254, 14.811, 44.983
     - 7.255, 14.830, 45.005
   * - Worst static drop, channel, ingress, top
     - 1.32%, 0.45%, 0.61%
     - 1.32%, 0.46%, 0.61%
   * - Streaming workload, column commands in 32 cycles
     - 28.40
     - 28.40

The 1.1 ingress is the revision's, whose bench runs the 1.0 channels, so its
power comes from another workload than the 1.2 ingress's. Decap adds no
leakage in the kit's views.

Not run in this build
---------------------

The project's own checks were not reached by ``make signoff``, and run in
the same clone after it (``signoff-checks``, ``signoff-checks-refresh``,
``signoff-checks-spares``). ``make check-handoff-sdc`` did not run.
