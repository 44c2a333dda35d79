ECO reserve and decap
=====================

Release 1.1 carried no spare cell at any level, and its gaps held plain fill,
so a logic fix after tapeout would have needed every mask again. Release 1.2
adds a reserve of spare clusters and decap to the routed levels of release
1.1 as an ECO on the base layers (``make spares``), under the rules of the
Specification (ECO reserve). This record covers the stage's runs on the
working tree. The release build's figures are in the run record Release 1.2
build.

First plan
----------

The first plan kept cluster centres 5 um from the die edge and planned them
on a 2 um grid, and the stage let the placement find each spare's site near
its centre with no blockage. The stage itself went through at every level,
with no cell of release 1.1 moved and no rule broken, but the reserve check
(``check_targets.py --revision spares --only reserve``) showed spares in the
keep-outs: 1 in the channel, 8 in the ingress and 19 at the top, where the
spares of the top's westernmost cluster reached to 3.9 um from the die's
edge.

A second plan kept each centre a cluster's whole spread (5 um) inside the
keep-outs. The ingress's strip east of its SRAMs then held no allowed centre
at all, and the planner reported::

  spare_plan: sch_ingress 5 clusters, 6 equivalents of 6 planned; 1662 of 17905 cells beyond 38.0 um of a cluster's centre

The plan that was kept makes three changes. The edge keep-out is the core
margin and the port cells' rows, 3 um, in place of 5. A centre keeps 3 um
inside the allowed places, on a 1 um grid, so that the narrow strip beside
the SRAMs has candidates. The stage blocks every keep-out with a placement
blockage while the spares find their sites, and removes the blockages after.
The planner then reported no cell beyond 38 um in the channel and the ingress,
and every spare lay outside the keep-outs.

The first decap pass gave the placement the decap masters alone, and it
stopped::

  [ERROR DPL-0002] Could not fill gap of 25 sites (1.35x0.27 um) at (8.53, 1.08) um between output185 and output192

Decap and plain fill now go in one pass, largest first, so that plain fill
closes what no decap size fits. The rule check that follows with the decap in
place found no marker at any level, so no decap was taken out.

The reach check at first exempted a top cell only when no allowed place lay
within the full reach, while the planner aims centres at the reach less a
cluster's spread. It failed 221 top cells in the plain channel under the
ingress and around it, which lie within 43 um of an allowed place but which
the planner, aiming at 38 um, had not served. The check and the
planner now read the spread and the centre margin from ``eco/reserve.toml``,
and a top cell is exempt when no allowed centre lies within 38 um of it.

Results
-------

The figures are from the stage's reports (``reports/spares.txt``) on the
layout tool's extraction at 1,136.36 ps, setup at SS and hold at FF, and
from the reserve check. ``make spares`` run a second time from the make
files gave the same DEF at every level, byte for byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - Channel
     - Ingress
     - Top
   * - Clusters (dense)
     - 7 (2)
     - 5 (1)
     - 8 (0)
   * - Spares and tie cells added
     - 198 and 18
     - 132 and 12
     - 176 and 16
   * - Decap cells added, area
     - 13,915, 2,619.2 um2
     - 9,864, 1,913.9 um2
     - 52,146, 15,559.4 um2
   * - Cells of release 1.1 moved, removed or resized
     - 0
     - 0
     - 0
   * - Nets rerouted
     - 40
     - 23
     - 26
   * - Setup before and after (ps)
     - +12.2, +12.3
     - +18.7, +18.6
     - +58.4, +58.4
   * - Hold before and after (ps)
     - +15.6, +15.6
     - +15.5, +15.5
     - +20.1, +20.1
   * - Rule violations before and after
     - 0, 0
     - 0, 0
     - 0, 0
   * - Reach, worst cell to its cluster's farthest spare
     - 35.15 um
     - 39.07 um
     - 41.66 um, 1,721 cells exempt

The rerouted nets are the new tie nets and a few neighbours whose wires the
router moved to make room for them. ``make equiv-spares`` proved all three
routed netlists equal to their RTL: the channel's to the refresh change's
copy, the ingress's and the top's to the frozen RTL.

Sign-off
--------

Each configuration was run once with ``--record`` to write its figures to
``runs/signoff.csv``; a run with ``--release`` refuses ``--record``
(``SIGNOFF ERROR: CI and releases compare figures with the record``).
``sch_channel_spares`` and ``sch_ingress_spares`` gave SIGNOFF PASS.
``sch_top_spares`` passed every check but levels::

  FAIL  levels       0 of 2 items passed, 0 s
          fail sch_channel: no run of its own has judged this GDS; see 'signoff help levels'

The top's run had been started beside the partitions' runs, and it reads
their verdicts when it starts. ``--only levels`` run again after them
passed, and make runs a top only after its partitions.

The streaming workload gave 28.40 column commands in 32 cycles at every
level, and the row-hit latency stayed 5 cycles.
