Release 1.2 build
=================

Release 1.2 was built by ``make -j3 signoff`` in a fresh clone of commit
``c977daf`` with an empty build folder, in a place where sign-off's lock
check could compare the locked limits, testbench, patch and design
descriptions, so that every ``--release`` run compared them (``lock`` passed
in all eleven runs). It started at 15:01 UTC on 2026-12-24 and ran three
configurations side by side on 5 cores each. All eleven configurations gave
SIGNOFF PASS by 16:34 UTC, and the project's own checks on the netlists of
1.0, 1.1 and 1.2 followed in the same ``make``, which ended with status 0 at 17:19 UTC
(2 h 17 min in all). The
excerpts ``signoff-<configuration>.txt`` beside this record were taken from
this build's reports, and are now those of the release 1.3 build, which gave
the same items and figures. CI passed on the same commit in 1,273 s.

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
     - 20:25
     - +29.7
     - +8.6
     - 1.29%
     - PASS
   * - ``sch_ingress``
     - 16:19
     - +48.4
     - +10.7
     - 0.45%
     - PASS
   * - ``sch_top``
     - 26:45
     - +102.9
     - +11.0
     - 0.60%
     - PASS
   * - ``sch_channel_880``
     - 20:23
     - +14.3
     - +16.4
     - 1.32%
     - PASS
   * - ``sch_ingress_880``
     - 15:29
     - +42.3
     - +14.5
     - 0.45%
     - PASS
   * - ``sch_top_880``
     - 27:46
     - +62.7
     - +19.8
     - 0.61%
     - PASS
   * - ``sch_channel_refresh``
     - 20:44
     - +15.6
     - +16.2
     - 1.32%
     - PASS
   * - ``sch_top_refresh``
     - 27:57
     - +62.7
     - +19.8
     - 0.61%
     - PASS
   * - ``sch_channel_spares``
     - 19:03
     - +15.1
     - +16.3
     - 1.32%
     - PASS
   * - ``sch_ingress_spares``
     - 16:30
     - +42.3
     - +14.5
     - 0.46%
     - PASS
   * - ``sch_top_spares``
     - 24:57
     - +62.7
     - +19.8
     - 0.61%
     - PASS

From ``signoff-sch_top_spares.txt``::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  frozen       8 of 8 items passed, 150 s
  PASS  levels       2 of 2 items passed, 0 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS sch_top_spares: 31 passed; not applicable: antenna, rebuilt, faults

Every figure equals that of the earlier build of commit ``c8532ef``, whose
layouts were the same.

An earlier build failed at the top
----------------------------------

The first build of release 1.2, from commit ``c8532ef`` (09:21 to 11:01 UTC),
gave SIGNOFF PASS at ten configurations. ``sch_top_spares`` passed every
check but record::

  FAIL  record       18 of 19 items passed, 0 s
          fail power_mw: 45.005, recorded as 1.1554 (within 0.0231)

The top's power counts each partition copy with its own run's power only
when those runs have passed on the same GDS. The top's ``--record`` run had
been started beside its partitions' runs, so it recorded the top's own
1.155 mW, the same fault that release 1.1 met for its own top. Commit
``c977daf`` holds the figures of a record run made after the partitions had
passed (45.005 mW), and the build above is from that commit.

Hand-off and cases
------------------

After ``make signoff``, in the same clone:

- ``make handoff`` ended with status 0 at 17:37 UTC and wrote the packages
  ``rev850`` (37 files), ``rev880``, ``rev880_1.1`` and ``rev880_1.2`` (38
  files each), each marked with commit ``c977daf`` (clean).
- ``make check-handoff-sdc`` failed 21 of 96 comparisons, the same 16 as in
  the release 1.1 build and five in ``rev880_1.2``, all pessimistic. In
  ``rev880_1.2`` the ingress's ``wba_tag[1]`` reads 11.72 ps worse than the
  flow at SS, which is the flow's reconvergence credit of 11.80 ps at that
  port, the channel's ``done_source[3]`` 2.78 ps worse, and three FF
  comparisons against the project's constraints 17.9 to 29.9 ps worse (run
  record Self-contained constraints for the hand-off)::

    FAIL sch_channel rev880_1.2 func SS setup: slack 9.52 ps at done_source[3], flow's final report: 12.30 ps at rc_hold[3]$_DFF_P_, pessimistic by 2.78 ps
    FAIL sch_ingress rev880_1.2 func SS setup: slack 6.88 ps at wba_tag[1], flow's final report: 18.60 ps at wba_tag[1], pessimistic by 11.72 ps, the flow's reconvergence credit of 11.80 ps at that port
    FAIL sch_top rev880_1.2 func FF setup: slack 275.07 ps at scan_out[17], project's constraints: 304.98 ps at scan_out[17], pessimistic by 29.91 ps

- ``make spares-cases`` passed all six bad inputs, ``make handoff-cases``
  all ten and ``make refresh-cases`` all seven wrong refresh rules, by 17:45
  UTC.

Project's own checks
--------------------

.. list-table:: The project's own checks in this build
   :header-rows: 1

   * - Check
     - 1.0 and 880 MHz revision
     - Release 1.1
     - Release 1.2
   * - Four-state reset simulation (``xprop.py``)
     - pass
     - pass
     - pass, 0 unknown samples on 59 control outputs in 500 cycles
   * - Scan shift through every chain (``scan_shift.py``)
     - pass
     - pass
     - pass, 24 chains at the top over 1,228 cycles
   * - Flat setup at SS, func and shift (ps)
     - +73.8 and +460.4; +33.9 and +460.4
     - +29.8 and +460.4
     - +29.3 and +460.4
   * - Flat hold at FF, func and shift (ps)
     - +8.6 and +8.6; +14.5 and +15.3
     - +14.5 and +15.3
     - +14.5 and +15.3
   * - Ingress against channel, SS (limit 8 ps)
     - +7.7 ps; +7.6 ps
     - +7.5 ps
     - +7.5 ps
   * - Partitions and cfg_clk against the top's clk registers, SS and FF (limit 30 ps)
     - -6.9 to +15.2 ps; -7.0 to +15.2 ps
     - -7.0 to +15.3 ps
     - -7.0 to +15.3 ps
   * - ``check_targets.py``
     - 34 and 43 passed, 0 failed
     - 34 passed, 0 failed
     - 58 passed, 0 failed, with the reserve check

Flat setup is read at each revision's period, so the revision's figures are
smaller than 1.0's. The 1.2 channels stand at +29.3 ps flat against +15.1 ps
in the channel's own sign-off, because the channel alone times its ports
against the budgets, and flat timing against the real neighbours.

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
