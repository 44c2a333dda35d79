Release 1.0 build
=================

The release was built by ``make signoff`` in a fresh clone of commit
``280300a`` whose build folder was an empty directory, as a release runs it,
and then by ``make handoff`` and ``make check-handoff-sdc`` in the same
clone. ``make signoff`` synthesizes
and lays out every level, runs the 880 MHz ECO round and its equivalence
proofs, signs off every level of both revisions with ``signoff run
--release``, which leaves nothing open, and then runs the project's own
checks.

A first attempt at commit ``9497f5b`` signed off the three levels of the
frozen design and the revision's two partitions, and then stopped: in an
empty build folder the top's ECO stamp hashed the revised partitions' views
before any rule had made them. Commit ``280300a`` makes the stamp depend on
those views, and the whole build was run again from an empty folder. The
figures below are from that second build.

Sign-off
--------

``make signoff`` took 1 h 44 min, from 18:52 to 20:36 UTC. Times are the wall time of each ``signoff run``, from the lines that ``make
signoff`` prints around it, with other work running on the machine beside it.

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
     - 7:59
     - +29.7
     - +8.6
     - 1.29%
     - 27, 18
     - PASS
   * - ``sch_ingress``
     - 5:53
     - +48.4
     - +10.7
     - 0.45%
     - 26, 18
     - PASS
   * - ``sch_top``
     - 13:20
     - +102.9
     - +11.0
     - 0.60%
     - 27, 17
     - PASS
   * - ``sch_channel_880``
     - 8:08
     - +14.3
     - +16.4
     - 1.32%
     - 27, 18
     - PASS
   * - ``sch_ingress_880``
     - 6:38
     - +42.3
     - +14.5
     - 0.45%
     - 26, 18
     - PASS
   * - ``sch_top_880``
     - 15:04
     - +62.7
     - +19.8
     - 0.61%
     - 27, 17
     - PASS

Every run ended in SIGNOFF PASS with ``--release``, with nothing pending. The
checks not applicable were antenna (the kit has no antenna rules), rebuilt
(no committed view is listed), faults (no project fault is listed), frozen at
the frozen design's levels (their configurations freeze nothing) and levels
at the partitions (they hold no hardened block). The revision's periods were
1.13636 ns for ``clk`` and 2.27272 ns for ``cfg_clk``, which the goals hold.
Coverage was 100% of lines at every level and 100% of branches in the
partitions, 98.2% at the top. Throughput was 28.15 column commands in 32
cycles and the hit latency 5 cycles.

Every figure that sign-off records lies within its tolerance of
``runs/signoff.csv`` (the ``record`` check passed at every level), and the
routed databases of both revisions are the same files as those of the
earlier runs. The excerpts in ``runs/signoff-<level>.txt`` were this
build's, and are now those of the release 1.3 build, which gave the same
items and figures.

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - 850 MHz
     - 880 MHz revision
   * - Four-state reset simulation (``make xprop``, ``xprop-880``)
     - passes on the RTL and the synthesized netlists, no unknown sample on
       59 control outputs over 500 cycles
     - passes on the routed netlists
   * - Scan shift through every chain (``make scan-shift``, ``scan-shift-880``)
     - passes, 24 chains at the top and 4 in each partition
     - passes on the same chains
   * - Flat timing, setup at SS and hold at FF
     - func +73.8 and +8.6 ps, shift +460.4 and +8.6 ps
     - func +33.9 and +14.5 ps, shift +460.4 and +15.3 ps
   * - Clock balance, ingress against channel (limit 8 ps)
     - +7.7 ps at SS, +4.2 ps at FF
     - +7.6 ps at SS, +4.2 ps at FF
   * - Clock balance, partitions and ``cfg_clk`` against the top (limit 30 ps)
     - -6.9 to +15.2 ps over SS and FF
     - -7.0 to +15.2 ps over SS and FF
   * - Targets (``check_targets.py``): SLVT share, floorplan, reserved tracks,
       IR split, and for the revision the ECO share and frozen cells
     - 34 passed, 0 failed
     - 43 passed, 0 failed

Hand-off
--------

The first ``make handoff`` at ``280300a`` stopped: sign-off needs only the
partitions' abstracts, so the top's own LEF and Liberty had never been made.
Commit ``34797c2`` makes the package depend on every level's abstract, and
``make handoff`` then passed in the same clone::

    handoff: rev850 holds 37 files, commit 34797c2 (clean)
    handoff: rev880 holds 38 files, commit 34797c2 (clean)

Each manifest names the sign-off run of every level, with SIGNOFF PASS, and
the GDS and DEF that it judged. The ECO record of the revision gives setup
+11.3 ps and hold +16.6 ps (channel), +18.7 and +15.5 ps (ingress) and
+58.4 and +20.1 ps (top) on the flow's extraction, with 1.41%, 1.83% and
2.58% of instances changed. The top's LEF leaves the reserved M7 tracks
open. ``make check-handoff-sdc`` loaded all 24 SDCs on the package's files
alone and found the same 13 misses of 48 comparisons as
before, so it failed as listed.

What failed or went unchecked
-----------------------------

- ``make check-handoff-sdc`` fails, as listed: 13 of the 48 comparisons of
  the hand-off SDCs with the flow's report miss (run record Self-contained
  constraints for the hand-off).
- CI was run on commit ``280300a`` in a fresh clone beside this build
  (12 of 12 steps passed in 1240 s), not on the commit that adds this record, which changes only
  documents.
