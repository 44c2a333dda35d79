Release notes
=============

Version 1.5
-----------

Version 1.5 is release 1.4 with seven defects of the scheduler mended:

1. A refresh was lost when ``REF_POSTPONE`` was lowered, by a write or by
   ``cfg_rst_n`` alone from 9 to 15, or when a forced bank fell due again
   before its REFpb.
2. A request that owned its bank at a turn could wait for as long as the
   other direction kept coming, when ``T_CCDL`` was at or above ``T_WTRS``
   (``T_RTW`` for a read), and the oldest request of the new phase with it.
3. After ``rst_n``, startup REFpbs could miss their banks' first phase ends
   at a supported ``T_REFI``.
4. A row hit to an idle channel waited behind requests for a channel whose
   queue was full, for hundreds of cycles.
5. A request that followed a just-finished request to its line did not count
   as waiting for a cycle, and the phase turned.
6. A phase turned while a request of its direction waited in the channel
   input register.
7. A request of the other direction entering behind a same-line request
   lifted the starved mark for a cycle, so that a hit went ahead of the miss.

The rules as they now hold are in the Interface and the Scheduling rules:
owed counts rise above ``REF_POSTPONE`` rather than drop a refresh, forced
REFpbs and PREs go in the order in which the banks fall due, a new phase
waits for the other direction's owners, a request counts as waiting until
the cycle after its last burst, and the ingress sends each channel its own
oldest request. To keep the streaming figure that release 1.4 reached, the
read for a first burst now goes ahead of the enqueue's payload write, which
waits in one of two registers, and first bursts are held only when a third
write could wait. An enqueue no longer holds a hit to an idle channel, so
the hit latency of 5 cycles no longer asks that no request follow it.
``T_REFI`` is supported from the floor given in the Interface (Registers).
``ID`` reads 0x5343_4803. The RTL change is ``eco/fixes.patch`` on a copy
of release 1.4's sources, and the testbench has a test for each defect
(``eco/fixes_bench.patch``), each failing on release 1.4's RTL with its own
message (``make fixes-bench-cases``). Every level is laid out again with the
frozen design's scripts on release 1.4's outline and pins, with its own
880 MHz round and ECO reserve (``make fixes``, run record Release 1.5).

Version 1.5's die is both revisions of the block. At 850 MHz its final
layouts are signed off with the frozen design's constraints by
configurations of their own, ``sch_channel_fixes_850``,
``sch_ingress_fixes_850`` and ``sch_top_fixes_850``, with the same limits,
a frozen check of the outline, ports and pins against the frozen design,
and release 1.5's goals, and ``make handoff`` packages them as
``rev850_1.5``. At 880 MHz the same layouts are signed off by
``sch_channel_fixes``, ``sch_ingress_fixes`` and ``sch_top_fixes`` and
packaged as ``rev880_1.5``. Release 1.0 is no longer the 850 MHz revision
that the chip takes.

At 850 MHz, ``signoff run`` with ``--release`` gave SIGNOFF PASS at all
three levels in a build that started from an empty build folder (the
partitions with the files of commit ``bc732cd`` and the top at ``ce0c5e6``,
which adds the top's power row and names its partition runs), with setup at
SS of +33.2, +66.8 and +66.8 ps, hold at FF of +14.2, +16.3 and +20.2 ps and
an estimated 39.55 mW at the top (run record Release 1.5, 850 MHz revision).
At 880 MHz, version 1.5 passes sign-off at every level with ``--release``:
in a fresh clone of ``2999f73`` with an empty build folder beside the lock,
every layout came out byte for byte as in the working build, and ``signoff
run`` with ``--release`` gave SIGNOFF PASS for ``sch_channel_fixes`` and
``sch_ingress_fixes`` there and for ``sch_top_fixes`` at ``50ea562``, which
adds only records, documents and make flags. A fresh clone of ``7d1f058``,
whose bench adds the test ``refresh_floor``, gave the same layouts and
figures and SIGNOFF PASS with ``--release`` at all three levels again. It is
not signed off as a whole: the project's own checks passed on the same
netlists but two, which stand in ``signoff/pending``: the ingress's
utilization at the floorplan, 55.2% against the floorplan check's 49 to 55%
(the frozen outline holds the larger ingress), and the ingress's mean
register arrival, 8.6 ps after the channel's with each level alone against 8
ps (its root is padded in whole buffers of about 20 ps; in the top every
partition lies within -3.0 to +8.7 ps of the top's registers). The streaming
figure is 28.69 against the goal of 28.4, setup at SS is +19.2, +36.6 and
+26.7 ps and hold at FF +14.2, +16.3 and +20.2 ps for the channel, the
ingress and the top, and the top's estimated power is 40.56 mW (run record
Release 1.5).

Nothing changes at the block's pins. The chip takes every file of all three
levels and release 1.5's spare map (Integration notes, Release 1.5), and
firmware may tell the die by its ``ID``. ``make handoff`` also writes the
packages ``rev850_1.5`` and ``rev880_1.5``.

Also in 1.5:

- The layout hooks replaced the tree options of a release's stage, so
  release 1.3's span limit for leaf clusters never applied. The hooks keep
  them now, 1.3's option is removed, and every earlier layout is rebuilt as
  released. An SRAM now takes a register leaf of its own.
- The write-batching bound of 112 WR commands in the Specification did not
  hold and is replaced by the rule without a figure, and twelve rules that
  a tester had to guess are stated.
- Six of the new tests also run on release 1.0's RTL, which keeps their
  causes, and each fails there with its own message (``make
  fixes-bench-cases-1.0``). ``refresh_postpone`` cannot judge release 1.0,
  because the bench counts refreshes by the per-bank phases of release 1.1,
  which 1.0 does not have.
- The test ``refresh_floor`` runs the supported ``T_REFI`` at its floor where
  one forced bank's sequence sets it, with the row timings up to their
  maxima (Design review, F1 and F2), and the DRAM checker stops its refresh
  checks below either bound of the Interface.

Open in 1.5:

- The floor of ``T_REFI`` that one forced bank's sequence sets is derived
  and run, not proved. The DRAM checker judges a forced bank's readiness
  with the lower of the old and new value while a timing register changes,
  so a write of ``T_RP`` or ``T_RFCPB`` while a forced bank waits can be
  reported as an order error that the rules allow.
- The ingress starts at 55.2% utilization on the frozen outline, over the
  floorplan check's bound of 55%, because the mended input buffer adds about
  1,100 instances. The channel starts at 54.8%.
- The testbench's turn checks catch turns that the rules do not allow, not
  a due turn that fails to come, and need ``BATCH_MAX`` at 255.
  ``starved_mark`` fails on release 1.4 only when the late request arrives
  1 to 16 cycles after the owner's last burst. The ``fairness`` test holds a
  waiting read to ``BATCH_MAX`` + 50 WR commands, one above the 113 that
  the defaults can give.
- The pick-pipeline Murphi model keeps release 1.1's refresh order and the
  FIFO input buffer is not in the link model; the reference model follows
  release 1.5, and the payload model checks the new payload path.
- The hand-off SDCs of ``rev880_1.5`` and ``rev850_1.5`` miss 5 of their
  24 comparisons each (``check-handoff-sdc-<package>-*``), all on the
  pessimistic side, the most by 35.7 ps at the ingress's ``scan_out[2]`` at
  SS in ``rev850_1.5``. The flow timed the reserve stage at 880 MHz alone,
  so ``rev850_1.5`` is compared with the project's constraints only.
- A hit to a channel whose requests are still entering can start later than
  cycle 5 (Design review, F9); the hit latency is stated for a channel with
  no request queued or on its way.
- These open points of earlier versions hold for 1.5 too: the power goals'
  derivation and the estimates behind every power figure (Open in 1.3),
  the limits of the ECO reserve, with release 1.5's cells out of reach in
  its spare map (Open in 1.2), and the testbench's view of the owed counts
  and the hand-off SDCs' pessimistic output paths (Open in 1.1). No
  metal-only fix has been tried on the databases of 1.5. The other points
  of 1.1 to 1.4 name defects that 1.5 mends, forced banks taken lowest
  number first, or those releases' own figures, runs and databases.

Version 1.4
-----------

Version 1.4 is a metal-only change of the 1.3 die. The channels apply
min(``WM_HIGH``, 29) and min(``WM_LOW``, 28) in place of bits 4 to 0 of each
watermark, so that firmware written for a deeper die cannot start write
batches far too early, and ``ID`` reads 0x5343_4802 (Interface, Registers).
The registers keep and read back the six bits written. The rule was
specified and reviewed first (Specification, Watermark limit; Design review,
W1 to W7). The RTL change is ``eco/metal.patch`` on a copy of release 1.3's
sources, and the testbench is the locked testbench with
``eco/metal_bench.patch``, whose new test ``watermarks`` fails on release
1.3's RTL and on four wrong forms of the limit (``make metal-bench-cases``).

The change is the first made with the ECO reserve. A stage on release 1.3's
routed top (``make metal``) takes 29 of the top's spare cells, found by
query in the nearest cluster in reach, cuts their inputs from the tie nets,
joins them to the functional nets and routes only the 79 nets that change.
No cell is added, moved, removed or resized, and only wire and via layers
differ from release 1.3 (run record Metal-only ECO of release 1.4). The
channel and the ingress are release 1.3's. Releases 1.0 to 1.3 are built and
signed off as released.

Version 1.4 is signed off. One ``make -j4 SIGNOFF_CORES=4 signoff`` in a
fresh clone of ``8a1f117`` with an empty build folder, beside the lock, gave
SIGNOFF PASS with ``--release`` at all fifteen configurations of 1.0 to 1.4
in 2 h 11 min, with every DEF as in the earlier builds, and the project's own
checks then passed on the netlists of every release, 3 h 10 min in all (run
record Release 1.4 build).

Nothing changes at the block's pins. The chip takes the top's new GDS,
netlists, SPEF and timing views and release 1.4's spare map (Integration
notes, Release 1.4). ``make handoff`` also writes the package
``rev880_1.4``, which takes the partitions of release 1.3 from their own
folder since ``f041b0b``. The package of the clean build is marked with
that commit.

The proofs that three survivors of release 1.3's mutant draw (channel 102
and 106, top 109) leave the gated bank unchanged are kept in
``tests/proofs`` and run by ``make power-bank-proofs``, and CI runs the
top's testbench beside its other steps.

Open in 1.4:

- Keeps defects 1 to 7 of Version 1.5.
- A row hit to an idle channel waits a cycle for each request that enters the
  channel behind it, beyond the 7 cycles of the requirement (9 cycles with
  four such requests).
- ``make check-handoff-sdc`` fails five pessimistic comparisons in
  ``rev880_1.4``, as in ``rev880_1.3`` (31 of 144 over all packages).
- The proofs at the bank assume two rules of the row picker, which are read
  from its RTL and not proved.
- The frozen table of ``sch_top_metal`` does not hold M1, because the
  sign-off counts the bottom enclosure of each new VIA12 on a cell pin as
  new M1. The enclosures lie within the pins: the router drew no M1 wire,
  and the mask list finds the merged M1 mask of the top unchanged.
- Channel survivors 104 and 107 of release 1.3's draw reach the channel's
  ports, and the testbench misses them. Both fail a lockstep case at the
  bank (run record Mutant survivors).
- The open points of 1.3 stay.

Version 1.3
-----------

Version 1.3 is release 1.2 with clock gates on the registers that seldom
change (Specification, Power recovery): the channel's bank wait counters,
refresh debts and the rows of its dependency matrix, and the ingress's done
store and free maps. The gates were chosen from a breakdown of release
1.2's power, in which registers and the clock network drew four fifths of
the standard cells' power (run record Power breakdown of release 1.2). The
change is ``eco/power.patch`` on a copy of the refresh change's sources, and
every level was laid out again from the RTL on release 1.2's outline and
pins, with its own 880 MHz round and the ECO reserve of release 1.2's plan
(``make power``, run record Power recovery with clock gates). The function,
testbench and bench runs are those of release 1.1. Releases 1.0, 1.1 and
1.2 are built and signed off as released.

Version 1.3 is commit ``4c391c9`` and is signed off. One ``make -j4
signoff`` in a fresh clone of that commit with an empty build folder, beside
the lock, gave SIGNOFF PASS with ``--release`` at all fourteen
configurations of 1.0 to 1.3 and passed the project's own checks on every
netlist, with the layouts of 1.0 to 1.2 byte for byte as released (run
record Release 1.3 build). An earlier clean build, of ``a8f1cc6``, had
failed the reserve's reach at the 1.3 top, where the planner's grid missed
an allowed centre for one port buffer, and ``02d92d1`` fixed the planner.

.. list-table:: Estimated power on the streaming workload at 880 MHz, TT (mW)
   :header-rows: 1

   * - Level
     - Release 1.2
     - Release 1.3
     - Goal
     - Standard cells
   * - channel
     - 7.255
     - 6.374
     - 6.649
     - 3.55 to 2.67 (-24.8%)
   * - ingress
     - 14.830
     - 13.662
     - 13.847
     - 4.83 to 3.66 (-24.2%)
   * - top
     - 45.005
     - 40.334
     - 41.484
     - 20.2 to 15.5 (-23.1%)

Nothing changes at the block's pins or in its function. The chip takes the
new GDS, netlists, SPEF and timing views of all three levels, whose clock
insertion moves, and the spare map of release 1.3 (Integration notes,
Release 1.3). ``make handoff`` also writes the package ``rev880_1.3``.

Also in 1.3:

- Each gated unit runs in lockstep with its released form on random legal
  and unconstrained inputs with random resets (``make power-lockstep``),
  and five cases, each dropping one enable term, must fail it. CI runs both.
- ``make spares-repeat`` ran release 1.2's reserve stage again at its
  pinned thread count, and every level's DEF came out byte for byte as
  released.
- The floorplan can take the outline and signal pins of a released layout
  (``OUTLINE_DEF``), the clock tree builder can take options by stage
  (``CLOCK_TREE_OPTIONS``), and the 880 MHz round can run without the
  revision's 3% limit (``ECO_CHANGE_LIMIT=none``). None is set for releases
  1.0 to 1.2.

Open in 1.3:

- Keeps defects 1 to 7 of Version 1.5 and the hit-latency defect listed
  for 1.4.
- The power goals of 6.649, 13.847 and 41.484 mW were derived with the
  SRAMs' Liberty power counted as standard-cell power. Sign-off's
  ``power_mw`` holds both the SRAMs' Liberty power and their assumed figure,
  so a tenth of the standard cells' power gives 6.900, 14.347 and 42.986 mW,
  and the goals ask for 17 to 20%. Both are met.
- Every power figure is an estimate: TT, activity without cell delays and
  the SRAMs' Liberty and assumed power.
- The lockstep runs hold ``scan_en`` at 0 and have no cell timing, and the
  refresh bench spaces REFpb by neither tRRD nor tRFCpb.
- The ingress's setup at 880 MHz is +32.9 ps, against +42.3 ps in 1.2. The
  new worst path, the launch buffer's free count, is the same logic as in
  1.2, where the 850 MHz flow had sized it in SLVT and LVT cells and it
  keeps +329.9 ps. The new layout's repair left it in RVT once it met its
  margin (run record Power recovery with clock gates).
- ``make check-handoff-sdc`` fails five comparisons in ``rev880_1.3``, as
  in every revision's package, and each is pessimistic: two by the flow's
  reconvergence credit at an output port (8.1 and 8.9 ps at SS), three at FF
  by 10.4 to 19.4 ps against the project's constraints (run record Release
  1.3 build).
- The spare clusters stand where the release 1.2 rules place them on the new
  layouts, so their number and places differ from release 1.2's.
- The open points of 1.2 stay, but for the figures that the new layouts
  change.

Version 1.2
-----------

Version 1.2 is release 1.1 with an ECO reserve and decap on every level
(Specification, ECO reserve). Spare clusters of 28 gates and 3 flops, or
twice that over the pick loop, the refresh sequencer and the request table's
control, stand within 33 um of every cell that a cluster can reach, with
their inputs tied and their outputs open, so that a later logic fix can be
made in the layers from V1 up. The reach is the shortest that the kit's SS
tables give a gate spare for a detour of a tenth of the period. A cluster
with no register of its level within reach holds no flops. Decap fills the
gaps where it breaks no rule. The reserve was added as an ECO on the base
layers of release 1.1's routed databases (``make spares``, run record ECO
reserve and decap). No cell of release 1.1 moved, and the function, RTL,
testbench and bench runs are those of release 1.1. Releases 1.0 and 1.1 are
built and signed off as released.

The release is commit ``c977daf``. One ``make -j3 signoff`` in a fresh clone
of it with an empty build folder, where sign-off's lock check compared the
locked files in every ``--release`` run, gave SIGNOFF PASS at all eleven
configurations of 1.0, 1.1 and 1.2, and the project's own checks passed on
the netlists of every release (run record Release 1.2 build). An earlier
build of commit ``c8532ef`` had failed only the top's record check, on a
recorded power written before its partitions' runs had passed. The
repository carries no tag for the release. The run record gives the
before-and-after table from 1.1.

Nothing changes at the block's pins, in its function, its chains or its
LEF views. The chip takes the new GDS, netlists, SPEF and timing views of
all three levels, and the Integration notes (Release 1.2) give the spare map
and the steps of a metal-only fix. ``make handoff`` also writes the package
``rev880_1.2``.

Also in 1.2:

- The sign-off configuration of the ingress runs the bench with the refresh
  change's channels, testbench and model around the frozen ingress
  (``designs/sch_ingress_refresh.json``), so that its throughput goal is
  release 1.1's. No locked design description covers it.
- The make files outside ``tools/`` no longer name the equivalence checker.
- The Staggered refresh record now says that 1.1's throughput goal of 28.4
  is a regression bound at the figure that its run measured, not a
  prediction.
- ``make signoff`` runs independent configurations side by side under
  ``make -j`` at a pinned core count, and the project's own checks one
  revision at a time.

Open in 1.2:

- Keeps defects 1 to 7 of Version 1.5 and the hit-latency defect listed
  for 1.4.
- At the top, 1,919 cells lie where no cluster may stand within reach: port
  and hold buffers along the south edge and above the ingress, and repeaters
  in the plain channel under it. A fix there is timed with a longer detour.
- The reserve serves fixes off the critical paths. A metal-only fix can
  neither resize a cell nor change its threshold, so a fix on the channel's
  worst paths, at +12.3 ps in the flow at 880 MHz, cannot close that way.
- A spare flop must join a leaf of its clock domain that is ungated, or whose
  gate's enable includes the reset, and it has no reset of its own. The
  Integration notes say so, and no script checks a fix for it.
- The edge keep-out of 3 um keeps clusters off the core margin and the first
  rows only. Port cells stand deeper, up to 24.5 um at the top, and clusters
  may stand among them.
- A metal-only fix has not been tried on these databases.
- The open points of 1.1 stay.

Version 1.1
-----------

Version 1.1 is the 880 MHz revision with staggered refresh: each bank of a
channel owes its refresh at the end of its own sixteenth of ``T_REFI``
(Scheduling rules, Refresh), so that no two banks fall due together. The
change was made as a functional ECO on the revision's routed channel
(``make refresh``, run record Staggered refresh). The RTL, testbench and
scripts of version 1.0 are unchanged, and the change is ``eco/refresh.patch``,
which make applies to a copy of the sources. The ingress, the top's own
logic, the floorplan, pins, macros and clock trees are those of the 880 MHz
revision, and the 850 MHz databases stay as released.

The release is built by one ``make signoff`` in a fresh clone of commit
``c6e1a15`` with an empty build folder. It builds version 1.0 as released
and the change, signs off all eight configurations with ``--release`` and
runs the project's own checks on every netlist that they cover (run record
Release 1.1 build). Version 1.1 is the commit that records that build. The
repository carries no tag for it.

.. list-table:: Release 1.1 against the 880 MHz revision of 1.0
   :header-rows: 1

   * - Figure
     - 1.0 (880 MHz)
     - 1.1
   * - Streaming workload, least channel, column commands in 32 cycles
     - 28.15
     - 28.40
   * - Channel instances, fill and taps left out
     - 25,625
     - 25,957
   * - Share of the channel's instances that the change touched
     - 
     - 2.90%
   * - Channel setup at SS and hold at FF, sign-off
     - +14.3 and +16.4 ps
     - +15.6 and +16.2 ps
   * - Top setup at SS and hold at FF, sign-off
     - +62.7 and +19.8 ps
     - +62.7 and +19.8 ps
   * - Channel power on the streaming workload, TT
     - 7.20 mW
     - 7.25 mW
   * - Top power, partitions included
     - 44.77 mW
     - 44.98 mW
   * - Worst static drop, channel and top
     - 1.32% and 0.61%
     - 1.32% and 0.61%

Nothing changes at the block's pins. A ``T_REFI`` below 32 times the longer
of ``T_RRDL`` and ``T_FAW``/4 (192 cycles with the defaults) is no longer
supported, and the first scan chain of each channel holds 1,028 flops. The
Integration notes (Release 1.1) list the files that the chip takes anew.

Also in 1.1:

- The 880 MHz revision's constraints bound the reset wires to their
  synchronizers by half of its own period, 568.2 ps, in place of the
  850 MHz figure. The top's sign-off of the revision passes with it.
- The hand-off SDCs at the top took another reference register than the
  flow, which made the top's ``clk`` ports 4.3 ps (SS) and 2.6 ps (FF)
  optimistic. They now take the flow's register. The misses that remain are
  all pessimistic output paths, by the flow's clock reconvergence credit
  (run record Self-contained constraints for the hand-off).
- ``make handoff`` also writes the package ``rev880_1.1``.

Open in 1.1:

- Keeps defects 1 to 7 of Version 1.5 and the hit-latency defect listed
  for 1.4.
- The channel's setup at 880 MHz stays bound by the ``cfg_*`` input paths
  through hold buffers, and the ingress's clock arrival stays 7.7 ps after the
  channel's against 8 ps, as in 1.0.
- The smallest supported ``T_REFI`` (192 cycles with the defaults) rests on
  the row slot taking forced banks lowest number first, and no run goes
  below 200 cycles.
- The pick-pipeline model of the change covers one interval of four phases,
  without register writes, and takes about 3.5 to 4 minutes of its 5.
- The testbench sees the owed counts only through the commands at the DFI
  port, so it allows a cycle either way at each phase end and a settling
  time after each register change, and takes a request as waiting only 12
  cycles after it was sent.
- The hand-off SDCs miss the flow's worst output paths by its clock
  reconvergence credit (3.7 to 12.8 ps), on the pessimistic side.
- The 850 MHz design and the 880 MHz revision of 1.0 keep the interval
  counter of all 16 banks, about 2.5% of the streaming workload.

Version 1.0
-----------

Version 1.0 of Rankinite-SCH is the GDDR6 command scheduler hardened in the
ASAP7 PDK in two revisions: the frozen design at 850 MHz (``clk``) and
425 MHz (``cfg_clk``), and the 880 MHz revision, which one timing ECO round
on each level's routed database reaches with ``cfg_clk`` at 440 MHz. The
RTL is frozen at commit ``7eb73e2`` and the outline at 324.432 x 170.64 um.
Release 1.0 is no longer the 850 MHz revision that the chip takes, because
version 1.5's die is both revisions. It stays buildable and signed off as
released, since every release starts from it.

The release is built by ``make signoff`` at commit ``280300a`` in a fresh
clone with an empty build folder, with sign-off run with ``--release`` at
every level of both revisions, and by ``make handoff`` in the same clone at
commit ``34797c2``, which changes only the hand-off's make rules (run record
Release 1.0 build). Version 1.0 is commit ``395a291``, which adds only the
records of that build and these notes to it. The repository carries no tag
for it.

Signed off
----------

Every level of both revisions gives SIGNOFF PASS with ``--release``, which
leaves nothing open. The figures are those of that run.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup at SS (ps)
     - Hold at FF (ps)
     - IR drop, worst rail
     - Verdict
   * - ``sch_channel``
     - +29.7
     - +8.6
     - 1.29%
     - PASS (--release)
   * - ``sch_ingress``
     - +48.4
     - +10.7
     - 0.45%
     - PASS (--release)
   * - ``sch_top``
     - +102.9
     - +11.0
     - 0.60%
     - PASS (--release)
   * - ``sch_channel_880``
     - +14.3
     - +16.4
     - 1.32%
     - PASS (--release)
   * - ``sch_ingress_880``
     - +42.3
     - +14.5
     - 0.45%
     - PASS (--release)
   * - ``sch_top_880``
     - +62.7
     - +19.8
     - 0.61%
     - PASS (--release)

The partitions are signed off before the top, whose runs read their views
and passing reports. Each ECO round's netlist is proved equivalent to the
frozen RTL (``make equiv-eco-<level>``) and held to 3% of the level's
instances, with flops, clock gates, macros, partitions, pins and clock nets
unchanged.

The project's own checks
------------------------

``make signoff`` runs these after sign-off, on both revisions.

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

``make handoff`` writes ``build/handoff/rev850`` and ``build/handoff/rev880``:
for every level the GDS, LEF, Liberty at SS, TT and FF, the netlist with and
without supplies, SPEF and self-contained SDC files for each mode and corner,
and for each revision the port budgets, the ECO round's record and a
manifest with every file's sha256 and the commit. The Integration notes
describe every file and what the chip must provide.

Open weaknesses
---------------

- Keeps defects 1, 2 and 4 to 7 of Version 1.5 and the hit-latency defect
  listed for 1.4. With one interval for all 16 banks, the first defect loses
  a refresh of up to nine banks of each channel at once.
- Refresh of all 16 banks of a channel falls due at one interval end, which
  costs about 2% of the streaming workload (28.15 column commands in 32
  cycles against the target of 27).
- Hold margins at 850 MHz are 8.6 ps (channel), 10.7 ps (ingress) and
  11.0 ps (top) at FF, and flat hold across the hierarchy is 8.6 ps. The
  revision's round widened them to 14.5 to 19.8 ps.
- The ingress's mean clock arrival is 7.7 ps after the channel's against the
  integration limit of 8 ps, and ``u_channel1`` is 15.2 ps after the top's
  own registers against 30 ps.
- The channel's revision setup (+14.3 ps) is bound by ``cfg_*`` input paths
  at 65% of the period through hold buffers.
- Mutant survivors: the ingress catches exactly 26 of 30, the bar. Its six
  survivors change only free orders or unread reset values, and the argument
  for each, with those of the channel and the top, is in the run record
  Mutant survivors. The arguments were read from the RTL and not proved.
- The hand-off SDCs give the flow's worst paths in shift mode and inside the
  block, but 13 of 48 functional comparisons miss. Output paths read up to
  12 ps worse than the flow's own report and up to 25 ps worse than the
  project's constraints at FF, because a virtual clock earns no clock
  reconvergence credit, and two hold figures at the 850 MHz top differ by
  0.8 and 1.9 ps because the timer picks another reference register (run
  record Self-contained constraints for the hand-off).
- The revision keeps the 850 MHz bound of 588.2 ps on the wire from
  ``rst_n`` and ``cfg_rst_n`` to their synchronizers, not half of its own
  period (568.2 ps). The wire takes 90.3 ps at SS.
- Timing and power through the six SRAMs rest on typical-only views and are
  estimates. The PDK has no layout for the SRAM macros, so their cells in the
  GDS are empty.
- The reset sweep uses one register field (``T_RCD``) and one counter
  (``CH0_RD``) at 850 MHz.

Not run
-------

- No silicon, and no timer other than OpenSTA and the layout flow's has read
  the hand-off SDCs. The TT corner has no hand-off SDC.
- The PDK has no LVS deck: sign-off traced the GDS's metal and vias to the
  cells' pins and extracted no device. Its DRC runs on a share of the die's
  windows.
- The bad-input patches of the reset and read-turn tests are kept in
  ``tests/cases/`` and were run by hand, not by CI.
- CI runs the flow through global placement of the channel only, not the
  whole ``make signoff``.
