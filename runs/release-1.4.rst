Release 1.4 build
=================

Release 1.4 was built by ``make -j4 SIGNOFF_CORES=4 signoff`` in a fresh
clone of commit ``9badfcc`` with an empty build folder, beside the lock, so
that every ``--release`` run compared the locked limits, RTL, models,
testbench, patches and design descriptions. It started at 08:53 UTC on
2026-12-25 and ran four configurations side by side on four cores each. All
fifteen configurations of releases 1.0 to 1.4 gave SIGNOFF PASS with
``--release`` by 11:14 UTC (2 h 21 min). The excerpts
``signoff-<configuration>.txt`` beside this record are written by
``make excerpts`` from this build's reports.

Every level's final DEF of releases 1.0 to 1.3 came out byte for byte as in
the build of ``4c391c9``, and release 1.4's top as in the working build that
the run record Metal-only ECO of release 1.4 describes (sha256 of the top's
DEF beginning ``f8b0b12aa7820956``).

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
     - 26:58
     - +29.7
     - +8.6
     - 1.29%
     - SIGNOFF PASS
   * - ``sch_ingress``
     - 21:50
     - +48.4
     - +10.7
     - 0.45%
     - SIGNOFF PASS
   * - ``sch_top``
     - 37:38
     - +102.9
     - +11.0
     - 0.60%
     - SIGNOFF PASS
   * - ``sch_channel_880``
     - 26:23
     - +14.3
     - +16.4
     - 1.32%
     - SIGNOFF PASS
   * - ``sch_ingress_880``
     - 21:30
     - +42.3
     - +14.5
     - 0.45%
     - SIGNOFF PASS
   * - ``sch_top_880``
     - 37:20
     - +62.7
     - +19.8
     - 0.61%
     - SIGNOFF PASS
   * - ``sch_channel_refresh``
     - 25:43
     - +15.6
     - +16.2
     - 1.32%
     - SIGNOFF PASS
   * - ``sch_top_refresh``
     - 38:12
     - +62.7
     - +19.8
     - 0.61%
     - SIGNOFF PASS
   * - ``sch_channel_spares``
     - 25:08
     - +15.1
     - +16.3
     - 1.32%
     - SIGNOFF PASS
   * - ``sch_ingress_spares``
     - 18:54
     - +42.3
     - +14.5
     - 0.46%
     - SIGNOFF PASS
   * - ``sch_top_spares``
     - 36:30
     - +62.7
     - +19.8
     - 0.61%
     - SIGNOFF PASS
   * - ``sch_channel_power``
     - 25:49
     - +17.3
     - +14.6
     - 1.32%
     - SIGNOFF PASS
   * - ``sch_ingress_power``
     - 19:32
     - +32.9
     - +14.9
     - 0.46%
     - SIGNOFF PASS
   * - ``sch_top_power``
     - 37:28
     - +82.9
     - +18.0
     - 0.56%
     - SIGNOFF PASS
   * - ``sch_top_metal``
     - 39:21
     - +82.9
     - +18.0
     - 0.56%
     - SIGNOFF PASS

The project's own checks
------------------------

The same ``make`` then runs the project's own checks on the netlists of 1.0
to 1.4, one release at a time. By 11:50 UTC those of the 850 MHz design, the
880 MHz revision and release 1.1 had passed (``check_targets.py`` 34, 43 and
34 items), and those of releases 1.2, 1.3 and 1.4 were still to run. They
are not recorded here, and release 1.4 is not yet signed off by this build. The same checks passed on release 1.4's netlists
in the working build (run record Metal-only ECO of release 1.4).
