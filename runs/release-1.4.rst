Release 1.4 build
=================

Release 1.4 was built by ``make -j4 SIGNOFF_CORES=4 signoff`` in a fresh
clone of commit ``8a1f117`` with an empty build folder, beside the lock, so
that every ``--release`` run compared the locked limits, RTL, models,
testbench, patches and design descriptions (``lock`` passed in all fifteen
runs). It started at 12:17 UTC on 2026-12-25 and ran four configurations
side by side on four cores each. All fifteen configurations of releases 1.0
to 1.4 gave SIGNOFF PASS with ``--release`` by 14:28 UTC (2 h 11 min). The
project's own checks on the netlists of 1.0 to 1.4 followed in the same
``make``, which ended with status 0 at 15:27 UTC (3 h 10 min in all). The
excerpts ``signoff-<configuration>.txt`` beside this record are written by
``make excerpts`` from this build's reports, and differ from those of the
earlier build of ``9badfcc`` only in the seconds that each check took and
in the commit that their first line names.

Sign-off
--------

Wall times are from the start and end lines that ``make`` prints for each
run.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Wall time (min:s)
     - Setup at SS (ps)
     - Hold at FF (ps)
     - IR drop
     - Verdict
   * - ``sch_channel``
     - 25:56
     - +29.7
     - +8.6
     - 1.29%
     - SIGNOFF PASS
   * - ``sch_ingress``
     - 20:41
     - +48.4
     - +10.7
     - 0.45%
     - SIGNOFF PASS
   * - ``sch_top``
     - 35:47
     - +102.9
     - +11.0
     - 0.60%
     - SIGNOFF PASS
   * - ``sch_channel_880``
     - 25:29
     - +14.3
     - +16.4
     - 1.32%
     - SIGNOFF PASS
   * - ``sch_ingress_880``
     - 21:07
     - +42.3
     - +14.5
     - 0.45%
     - SIGNOFF PASS
   * - ``sch_top_880``
     - 34:57
     - +62.7
     - +19.8
     - 0.61%
     - SIGNOFF PASS
   * - ``sch_channel_refresh``
     - 23:20
     - +15.6
     - +16.2
     - 1.32%
     - SIGNOFF PASS
   * - ``sch_top_refresh``
     - 36:23
     - +62.7
     - +19.8
     - 0.61%
     - SIGNOFF PASS
   * - ``sch_channel_spares``
     - 23:21
     - +15.1
     - +16.3
     - 1.32%
     - SIGNOFF PASS
   * - ``sch_ingress_spares``
     - 17:58
     - +42.3
     - +14.5
     - 0.46%
     - SIGNOFF PASS
   * - ``sch_top_spares``
     - 33:34
     - +62.7
     - +19.8
     - 0.61%
     - SIGNOFF PASS
   * - ``sch_channel_power``
     - 23:51
     - +17.3
     - +14.6
     - 1.32%
     - SIGNOFF PASS
   * - ``sch_ingress_power``
     - 18:19
     - +32.9
     - +14.9
     - 0.46%
     - SIGNOFF PASS
   * - ``sch_top_power``
     - 33:30
     - +82.9
     - +18.0
     - 0.56%
     - SIGNOFF PASS
   * - ``sch_top_metal``
     - 34:30
     - +82.9
     - +18.0
     - 0.56%
     - SIGNOFF PASS

Every ``final.def`` of the build, the sign-off copies included, came out
byte for byte as in the working build in which release 1.4 was made (run
record Metal-only ECO of release 1.4), and those of releases 1.0 to 1.3 as
in the build of ``4c391c9``. The top of release 1.4 has the sha256
``f8b0b12aa7820956...``. The figures of ``sch_top_metal`` are those of its
``--record`` run on the working build (setup +82.9 ps, hold +18.0 ps, IR
drop 0.56%, 40.334 mW against the goal of 41.484 mW).

The project's own checks
------------------------

The own checks ran one release at a time after the last sign-off run: the
four-state reset simulation, scan shift through every chain, flat timing,
clock balance and ``check_targets.py``, with the additions named in the
table. Their wall times come from a copy of the ``make`` output with the
time of each line.

.. list-table::
   :header-rows: 1

   * - Release
     - Wall time (min:s)
     - ``check_targets.py``
     - Result
   * - 1.0 and the 880 MHz revision
     - 17:53
     - 34 and 43 passed
     - pass
   * - 1.1
     - 8:47
     - 34 passed
     - pass
   * - 1.2
     - 9:03
     - 58 passed
     - pass
   * - 1.3, with the lockstep benches, their five cases and eight mutant
       cases
     - 8:13
     - 58 passed
     - pass
   * - 1.4, with ``make metal-cases`` and ``make metal-bench-cases``
     - 15:27
     - 58 passed
     - pass

On release 1.4's netlists:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Four-state reset simulation (``xprop.py``)
     - pass, ``ID`` reads 0x53434802, 0 unknown samples on 59 control
       outputs in 500 cycles
   * - Scan shift through every chain
     - pass, 4 chains in each partition and 24 at the top (1,207 cycles)
   * - Flat timing, func
     - setup at SS +32.9 ps (``u_ingress``), +82.9 ps in the top's own
       logic, hold at FF +14.6 ps (channels)
   * - Flat timing, shift
     - setup at SS +415.0 ps, hold at FF +16.0 ps
   * - Clock balance at SS and FF
     - ingress +1.7 ps against the channel; partitions and cfg_clk -12.9 to
       +17.8 ps against the top's clk registers; SRAMs 17.0 ps or more after
       the earliest register, as in release 1.3
   * - ``check_targets.py --revision metal`` with the fix's spares counted
       as used
     - 58 passed, 0 failed; 334 free spares at the top, reserve reach
       29.67 um at worst
   * - ``make metal-cases``
     - the reserve check without the fix's map and the mask list of a new
       layout fail, as they must
   * - ``make metal-bench-cases``
     - the bench fails on release 1.3's RTL and on four wrong forms of the
       limit, as it must

Hand-off and cases
------------------

After ``make signoff``, in the same clone:

- ``make handoff`` (15:28 to 15:50 UTC) wrote the packages of ``rev850`` to
  ``rev880_1.3`` and then failed the manifest of ``rev880_1.4``::

    FAIL sch_channel: sign-off run sch_channel_power did not read build/metal/sch_channel/layout/final.gds
    FAIL sch_ingress: sign-off run sch_ingress_power did not read build/metal/sch_ingress/layout/final.gds

  The package took release 1.3's partitions through the links in release
  1.4's folder, while their sign-off runs read them in
  ``build/power_spares``, so the manifest found no run that had judged
  them. The working build had not run ``make handoff`` since the package of
  1.4 was added. Commit ``f041b0b`` takes the partitions from release 1.3's
  folder, as release 1.1 takes its ingress, and changes nothing else. The
  packages of this first run were also marked ``modified``, because the
  excerpts had been written in the same clone while it ran.
- The clone was brought to ``f041b0b`` with its build folder kept, and
  ``make handoff`` then ended with status 0 in 17 s, having only to copy
  the files again, and wrote ``rev850`` (37 files), ``rev880``,
  ``rev880_1.1``, ``rev880_1.2``, ``rev880_1.3`` and ``rev880_1.4`` (38
  files each), each marked with commit ``f041b0b`` (clean). The manifest of
  ``rev880_1.4`` names the runs ``sch_channel_power``, ``sch_ingress_power``
  and ``sch_top_metal``, each SIGNOFF PASS, with the top's GDS, DEF and ten
  partition views as judged.
- ``make check-handoff-sdc`` (6 min 6 s) failed 31 of 144 comparisons: the
  26 of the release 1.3 build, with the same figures, and five in
  ``rev880_1.4``, all pessimistic. Four are those of ``rev880_1.3`` at the
  same partitions, and the top's FF comparison moves by 0.3 ps (run record
  Self-contained constraints for the hand-off)::

    FAIL sch_channel rev880_1.4 func SS setup: slack 7.90 ps at wfree_wbuf[1], flow's final report: 16.00 ps at refi_hold[3]$_DFF_P_, pessimistic by 8.10 ps, the flow's reconvergence credit of 8.20 ps at that port
    FAIL sch_ingress rev880_1.4 func SS setup: slack 13.36 ps at cpl_wbuf[5], flow's final report: 22.30 ps at u_done.g_group[5].bits[24]$_SDFF_PP0_, pessimistic by 8.94 ps, the flow's reconvergence credit of 9.40 ps at that port
    FAIL sch_channel rev880_1.4 func FF setup: slack 128.36 ps at dfi_col_bank[0], project's constraints: 147.78 ps at dfi_col_bank[0], pessimistic by 19.42 ps
    FAIL sch_ingress rev880_1.4 func FF setup: slack 138.24 ps at cpl_wbuf[5], project's constraints: 156.34 ps at cpl_wbuf[5], pessimistic by 18.10 ps
    FAIL sch_top rev880_1.4 func FF setup: slack 296.50 ps at scan_out[19], project's constraints: 306.75 ps at u_channel3/scan_in[3], pessimistic by 10.25 ps

- ``make spares-cases`` passed all six bad inputs (8 s), ``make
  refresh-cases`` all seven wrong refresh rules (2 min 46 s) and ``make
  handoff-cases`` all ten (7 s, run again at ``f041b0b``).

Earlier build of 9badfcc
------------------------

A first clean build, of commit ``9badfcc`` from 08:53 UTC on the same day,
gave SIGNOFF PASS with ``--release`` at all fifteen configurations in
2 h 21 min, with the same layouts. Its own checks of 1.0, the revision and
1.1 passed (``check_targets.py`` 34, 43 and 34 items), and the run was
stopped before those of 1.2 to 1.4, its hand-off and its cases had run.
The commits between ``9badfcc`` and ``8a1f117`` change only documents and
records.

CI
--

CI (``.ci/run`` with an empty ``HOME``) passed all 16 steps in 1,097 s in a
fresh clone of ``569ae20``, which runs the top's testbench beside the other
steps. It ran while the two top sign-offs of this build were running, so
its steps took longer than on a quiet machine (``bench-sch_top`` 690 s
against 508 s before).

Later commits
-------------

The commits after ``8a1f117`` add the proofs at the bank
(``tests/proofs``), the second CI lane, the hand-off fix of ``f041b0b``,
this record, the excerpts and the documents. None of them changes an input
of the layouts or of sign-off.
