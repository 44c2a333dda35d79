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

The first attempt kept cluster centres 5 um from the die edge and planned them
on a 2 um grid, and the stage let the placement find each spare's site near
its centre with no blockage. The stage itself went through at every level,
with no cell of release 1.1 moved and no rule broken, but the reserve check
(``check_targets.py --revision spares --only reserve``) showed spares in the
keep-outs: 1 in the channel, 8 in the ingress and 19 at the top, where the
spares of the top's westernmost cluster reached to 3.9 um from the die's
edge.

A variant kept each centre a cluster's whole spread (5 um) inside the
keep-outs. The ingress's strip east of its SRAMs then held no allowed centre
at all, and the planner reported::

  spare_plan: sch_ingress 5 clusters, 6 equivalents of 6 planned; 1662 of 17905 cells beyond 38.0 um of a cluster's centre

The first plan, as it was kept, makes three changes. The edge keep-out is
3 um in place of 5. A centre keeps 3 um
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
and a top cell is exempt when no allowed centre lies within the reach less
the spread of it (38 um then, 28 um in the second plan).

Review and second plan
----------------------

A review of the reserve's plan by a reader who had no part in it found seven
faults in the first plan (E1 to E7 in the Design review). Three of them
changed the layout: the reach, the flops at the top and the cluster's mix.

The reach of 43 um came from a hand formula with a 20 ps gate and no slew or
pin load. From the kit's SS tables a detour of that length through an AO22
or an XOR2 costs about 170 ps against the 113.6 ps allowed.
``eco/spare_reach.py`` now derives each gate spare's reach from the tables,
and the plan takes the shortest::

  spare_reach: NAND2x1_ASAP7_75t_L through A reaches 33.3 um within 113.6 ps
  spare_reach: BUFx2_ASAP7_75t_L through A reaches 44.2 um within 113.6 ps
  spare_reach: the shortest reach is 33.3 um (NAND2x1_ASAP7_75t_L); the plan holds 33.0 um

The reserve check runs the script, and the case that sets the first plan's
reach fails as it should::

  spare_reach: FAIL the plan's reach of 43.0 um is longer than NAND2x1_ASAP7_75t_L's 33.3 um

At the top the first plan put two flops in each of the four clusters east of
the ingress, where no register of the top lies within reach, and so no clock
leaf or chain that a fix could join them to. The planner now gives a cluster
flops only where a register of its level lies within 28 um of its centre,
and the reserve check holds every spare flop within 33 um of one. Its case,
which puts three flops into a top cluster that has none, gave::

  FAIL sch_top: reserve flops, 3 of 18 spare flops beyond 33.0 um of every register, such as spare_c1_SDFHx1_0, spare_c1_SDFHx1_1, spare_c1_SDFHx1_2

The cluster was also widened, since its 20 gates gave 25 of fan-in less one
against 42 for a twentieth of the refresh change. It now holds 28 gates, all
LVT, with a TIEHI and 3 flops, and gives 39. The shorter reach needs more
clusters at every level:

.. list-table::
   :header-rows: 1

   * - Figure
     - First plan
     - Second plan
   * - reach
     - 43 um
     - 33 um
   * - standard cluster
     - 22 spares (20 gates, 2 flops), 2 tie cells
     - 32 spares (28 gates, a TIEHI, 3 flops), 3 tie cells
   * - channel: clusters (dense), spares, tie cells
     - 7 (2), 198, 18
     - 9 (2), 352, 31
   * - ingress: clusters (dense), spares, tie cells
     - 5 (1), 132, 12
     - 10 (1), 352, 32
   * - top: clusters, spares, tie cells
     - 8, 176, 16
     - 10 (5 without flops), 305, 30
   * - worst reach, channel, ingress, top
     - 35.15, 39.07, 41.66 um
     - 31.08, 30.35, 32.16 um
   * - top cells exempt from the reach
     - 1,721
     - 1,919

The other four faults did not change the layout. The rules for a spare
flop's clock leaf and reset (E2) and for the wire that frees a pin (E6) are
in the Specification (ECO reserve, Connection) and the Integration notes
(Release 1.2), and no script checks a fix against them. The reserve's
timing scope (E3) and the edge keep-out among the port cells (E7) are
listed as open in the release notes.

Results
-------

The figures are those of the second plan, from the stage's reports
(``reports/spares.txt``) on the layout tool's extraction at 1,136.36 ps,
setup at SS and hold at FF, from the reserve check and from the record runs
of sign-off. ``make spares`` run a second time from the make files gave the
same DEF at every level, byte for byte, for the first plan. That was not
repeated for the second.

.. list-table::
   :header-rows: 1

   * - Figure
     - Channel
     - Ingress
     - Top
   * - Clusters (dense)
     - 9 (2)
     - 10 (1)
     - 10 (0), 5 without flops
   * - Spares and tie cells added
     - 352 and 31
     - 352 and 32
     - 305 and 30
   * - Decap cells added, area
     - 13,836, 2,600.98 um2
     - 9,734, 1,887.15 um2
     - 52,110, 15,547.35 um2
   * - Cells of release 1.1 moved, removed or resized
     - 0
     - 0
     - 0
   * - Nets rerouted
     - 58
     - 49
     - 34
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
     - 31.08 um
     - 30.35 um
     - 32.16 um, 1,919 cells exempt
   * - Spare flops, worst distance to a register
     - 33, 2.75 um
     - 33, 3.08 um
     - 15, 19.44 um
   * - Sign-off setup and hold (ps)
     - +15.1, +16.3
     - +42.3, +14.5
     - +62.7, +19.8

The stage added these cells by master (``reports/spares.cells.tsv``):

.. list-table::
   :header-rows: 1

   * - Master
     - Channel
     - Ingress
     - Top
   * - ``INVx1_ASAP7_75t_L``
     - 88
     - 88
     - 80
   * - ``BUFx2_ASAP7_75t_L``
     - 11
     - 11
     - 10
   * - ``BUFx4_ASAP7_75t_L``
     - 11
     - 11
     - 10
   * - ``NAND2x1_ASAP7_75t_L``
     - 33
     - 33
     - 30
   * - ``NOR2x1_ASAP7_75t_L``
     - 33
     - 33
     - 30
   * - ``AOI21x1_ASAP7_75t_L``
     - 11
     - 11
     - 10
   * - ``OAI21x1_ASAP7_75t_L``
     - 11
     - 11
     - 10
   * - ``AOI22x1_ASAP7_75t_L``
     - 22
     - 22
     - 20
   * - ``OAI22x1_ASAP7_75t_L``
     - 22
     - 22
     - 20
   * - ``AO22x2_ASAP7_75t_L``
     - 22
     - 22
     - 20
   * - ``OA21x2_ASAP7_75t_L``
     - 11
     - 11
     - 10
   * - ``AO32x2_ASAP7_75t_L``
     - 22
     - 22
     - 20
   * - ``XOR2x2_ASAP7_75t_L``
     - 11
     - 11
     - 10
   * - ``TIEHIx1_ASAP7_75t_L``
     - 11
     - 11
     - 10
   * - ``SDFHx1_ASAP7_75t_R``
     - 33
     - 33
     - 15
   * - ``TIELOx1_ASAP7_75t_R``
     - 31
     - 32
     - 30

The rerouted nets are the new tie nets and a few neighbours whose wires the
router moved to make room for them. ``make equiv-spares`` proved all three
routed netlists of the second plan equal to their RTL: the channel's to the
refresh change's copy, the ingress's and the top's to the frozen RTL.

Sign-off
--------

Each configuration was run once with ``--record`` for each plan, to write
its figures to ``runs/signoff.csv``. A run with ``--release`` refuses
``--record`` (``SIGNOFF ERROR: CI and releases compare figures with the
record``).

For the first plan ``sch_channel_spares`` and ``sch_ingress_spares`` gave
SIGNOFF PASS, and ``sch_top_spares`` passed every check but levels::

  FAIL  levels       0 of 2 items passed, 0 s
          fail sch_channel: no run of its own has judged this GDS; see 'signoff help levels'

The top's run had been started beside the partitions' runs, and it reads
their verdicts when it starts. ``--only levels`` run again after them
passed, and make runs a top only after its partitions.

The second plan's record runs were again started together, and gave::

  SIGNOFF PASS sch_channel_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS sch_ingress_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF FAIL sch_top_spares (not signed off): 29 passed; failed: levels; not applicable: antenna, rebuilt, faults, record

The top failed only levels, for the same reason, on both partitions.
``--only levels`` was not run again for the second plan. The release build
runs each top after its partitions, and its figures are in the run record
Release 1.2 build.

The streaming workload gave 28.40 column commands in 32 cycles at every
level in the runs of both plans, and the row-hit latency stayed 5 cycles.
