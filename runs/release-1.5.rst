Release 1.5
===========

Release 1.5 mends seven defects of the scheduler that simulation at the top's
ports found with legal input on release 1.4, and on release 1.0 for all but
the third. The RTL change is ``eco/fixes.patch`` on a copy of release 1.4's
sources, the tests are ``eco/fixes_bench.patch`` on a copy of its bench, and
every level is laid out again with the frozen design's scripts on release
1.4's outline and pins, then takes the 880 MHz round and the ECO reserve, as
release 1.3 did (``make fixes``). ``ID`` reads 0x5343_4803.

The defects
-----------

Each test below runs alone on release 1.4's RTL in ``make fixes-bench-cases``
and fails there with the message shown. On release 1.5's RTL every test
passes in the sign-off bench.

.. list-table::
   :header-rows: 1

   * - Defect
     - Cause in release 1.4
     - Mend
     - Test, and its failure on 1.4
   * - A refresh is lost when ``REF_POSTPONE`` is lowered, or returned to 8
       by ``cfg_rst_n`` alone, or when a forced bank falls due again
     - The owed count rose only below ``postpone``, and forced banks were
       taken lowest number first
     - Five-bit counts that rise at every phase end and saturate at 31;
       forced REFpbs and PREs in the order the banks fall due
     - ``refresh_postpone``: bank 15 closed and idle still owes 1 refresh
       2,215 cycles after ``REF_POSTPONE`` 1
   * - A write that owns its bank at a turn to reads starves, and the oldest
       read with it
     - First bursts of the new phase went ahead of the remaining bursts of
       the other direction, each restarting ``T_RTW``
     - No first burst of the new direction while the other direction owns a
       bank
     - ``owner_turn``: a first read burst while a write owns bank 0 with a
       burst to go
   * - After ``rst_n``, startup REFpbs miss first phase ends at a supported
       ``T_REFI``
     - Other groups passed a held bank again and again, and a bank that fell
       due again went ahead of banks that still owed their startup REFpb
     - Due order; a forced bank held only by the activate spacing may be
       passed once, then no ACT or REFpb takes its slot
     - ``startup_refresh``: bank 2 is 9 refreshes behind its phase with
       ``REF_POSTPONE`` 8
   * - A row hit to an idle channel waits hundreds of cycles behind another
       channel's full queue
     - The input buffer was one FIFO that launched its head only
     - The buffer keeps an age order and sends each channel with room its
       oldest request, one a channel a cycle
     - ``idle_channel_hit``: 324 cycles
   * - A request behind a just-finished request to its line does not count
       as waiting, and the phase turns
     - ``entry_valid`` cleared at the last burst's pick, a cycle before the
       successor was freed
     - The last burst in the column register counts as waiting; a request
       entering behind a last burst picked in the same cycle depends on it
     - ``line_successor``: the phase turned to writes with no cycle that
       allowed the turn
   * - A phase turns while a request of its direction waits in the channel
       input register
     - The same cause
     - The same mend
     - ``input_register_wait``: the phase turned to writes two cycles after
       the only waiting read's last burst
   * - A request of the other direction entering behind a same-line request
       lifts the starved mark
     - The channel input register counted as waiting without its same-line
       dependency, so the write phase turned to reads for a cycle
     - The input register counts only without an older request to its line
     - ``starved_mark``: a first burst to the starved bank 6 cycles after
       the owner's last burst

The rules were written first in the Interface and the Scheduling rules. The
derivation of the supported ``T_REFI`` was checked by a simulation of the
rules with no traffic over every ``T_RRDS`` and ``T_RRDL`` from 1 to 15 and
``T_FAW`` from 1 to 63: at ``T_REFI`` of 32 times the longest spacing S no
startup refresh was late, and the only late ones at 24 x S and above came
with ``T_REFI`` at or below ``T_RFCPB``, which the Interface now excludes.
Held strictly in bank order with no pass, the same sweep was clean too, but
see the streaming figure below. Without the hold, 578 of the settings at
32 x S lost a refresh.

Streaming throughput
--------------------

The streaming figure of releases 1.1 to 1.4 is 28.40, exactly the goal of
28.4 that they keep from release 1.1. Release 1.5's first build gave 28.13.
A test of each mend alone showed that the queue's mends change no command
of the workload, that the refresh order alone gives 28.37 with no pass and
28.40 with one pass, and that the ingress alone gives 28.37. Three forms were
tried, each with a reason:

.. list-table::
   :header-rows: 1

   * - Form
     - Reason
     - Least channel
   * - Refresh strictly in due order, no pass
     - The simplest order that meets the startup bound (T_RP + b x S)
     - 28.13
   * - One pass for each hold (released form)
     - The bound of the Scheduling rules before 1.5 (passed at most once,
       about 2b spacings), which the same sweep meets at 32 x S; the startup
       refresh interleaves the groups again
     - 28.37
   * - One launch from the buffer a cycle, with the arrival straight to an
       idle channel
     - One payload multiplexer in place of four, with the same hit latency
     - 28.21

In the released form the workload is faster than in release 1.4. Its window
is 4,967 cycles against 4,993 and the mean of the four channels is 28.51
against 28.44 (simulator, seed 1)::

                 release 1.4                 release 1.5
  channel 0   4440 columns (28.46)        4424 columns (28.50)
  channel 1   4444 columns (28.48)        4437 columns (28.59)
  channel 2   4431 columns (28.40)        4435 columns (28.57)
  channel 3   4436 columns (28.43)        4404 columns (28.37)

The figure counts each channel's commands from the 600th accepted request.
With the strict order, a probe in a scratch copy of the RTL counted about 80
held cycles a channel, all at the startup before the traffic, and one ACT a
channel held by them, so the order costs the workload only through the
state that the startup leaves.

The first reading of the miss, that channel 3 ran ahead before the window,
was wrong. A trace of the queued bursts of each channel (a scratch copy of
the testbench) shows every channel's backlog at the window's start equal to
release 1.4's, 94 to 103 bursts, and each channel given 1,109 or 1,110
requests inside the window. At the end channel 3 holds 130 bursts against
98 in release 1.4::

                 start    cycle 4,000 (1.5)   end (1.4)   end (1.5)
  channel 0        94         100                90          106
  channel 1       103         111                91           98
  channel 2        98         101               103           99
  channel 3        94         127                98          130

With the ingress no longer holding every channel behind a full one, the
link runs faster (the sender waits for a credit in 531 cycles against 557),
and from cycle 4,000 channel 3's queue stays full. Its figure is then its
own rate. Of its idle column slots, the turnarounds take about 370 and
spacing within a bank group about 140, as in release 1.4, and each enqueue
held every first burst of its channel for a cycle (Specification, Payload
SRAM, before this change), about one cycle in five.

A scratch copy without that hold (and so with wrong payloads) gave 28.62,
so the hold is the largest cost that the rules leave open. The fourth form
gives the first burst's read the SRAM's port and lets the enqueue's write
wait, as the plan's finding R8 first proposed, with a hold only when a third
write could wait (Design review, F8). It keeps every mended rule:

.. list-table::
   :header-rows: 1

   * - Form
     - Reason
     - Least channel
   * - Payload reads ahead of waiting writes (released form)
     - The enqueue's hold on first bursts was the largest cost left on a full
       channel
     - 28.69

The figure at each channel is 28.62 to 28.74 (simulator, RTL, seed 1), and
the hit latency stays 5 cycles, now also with requests following the hit to
its channel (``+test=hit_followers``). The payload model checks every pick
order at three entries and fails on the two planted faults (``make
model-fixes``). The watermark test's ``WM_LOW`` case sent its read behind the
last of its 29 writes once the oldest write finished sooner, so the case now
waits for the sender to be idle before it writes the register.

Ingress clock slew
------------------

The first sign-off of the ingress failed the clock slew at TT::

  fail slew/func/TT: 75.482 ps (at most 60), u_request.arrival_write$_DFF_P_/CLK; 7 of 3373 pins over

Both ORT SRAMs had joined one register leaf that already drove 18 registers
over 22 um, because each SRAM takes the nearest leaf once the tree is built
without them. A leaf now takes one SRAM at most, which leaves every earlier
layout as it was. The next sign-off still failed, at 62.2 ps on 2 pins,
where a leaf spread around the SRAMs over 47 um. A span limit of 20 um had
no effect, and the cause was found in the layout hooks, which replaced the
options of a release's tree stage with the skew limit, so release 1.3's own
span limit had never applied either (run record Power recovery with clock
gates). The hooks now keep the stage's options, release 1.3's option is
removed so that its layouts stay as released, and release 1.5's ingress is
built with leaf clusters of 20 um: 284 clock buffers against 190, the SRAMs
on leaves 10.7 and 15.8 um away, and the slew check passes.

Every DEF, LEF and Liberty view of releases 1.0 to 1.4 was rebuilt after
these changes and compared by sha256 with the views before them: all 96 are
the same. Three GDS files written again carry new time stamps.

Working build
-------------

.. list-table:: 880 MHz round of the final working build, flow figures (ps)
   :header-rows: 1

   * - Level
     - Setup before the round
     - After the round
     - Hold
     - Instances changed
   * - channel
     - +15.2
     - +15.8
     - +15.4
     - 1.38%
   * - ingress
     - +24.1
     - +23.2
     - +15.2
     - 1.83%
   * - top
     - +75.5
     - +76.7
     - +18.1
     - 2.45%

Every netlist is proved equal to the patched RTL (``make equiv-fixes``).
The channel's sign-off on the working build passed every check but its goals
(28.37) and its mutants, 25 of 30 with the bench before the new tests. With
the new tests, the mutant draws of the channel and the ingress pass.

First release build
-------------------

One ``make -j3 SIGNOFF_CORES=5 signoff-fixes`` in a fresh clone of commit
``ba6ba3b`` with an empty build folder, beside the lock, started at 05:06
UTC. It built the frozen design's layouts, release 1.4's sources from the
patches and every level of release 1.5, and ran the partitions' sign-off
side by side from 05:10:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Wall time (min:s)
     - Setup at SS (ps)
     - Hold at FF (ps)
     - IR drop
     - Power (goal), mW
     - Verdict
   * - ``sch_channel_fixes``
     - 33:30
     - +19.4
     - +15.3
     - 1.32%
     - 6.314 (6.649)
     - SIGNOFF FAIL: ``record``; ``goals`` open
   * - ``sch_ingress_fixes``
     - 29:51
     - +36.3
     - +14.3
     - 0.46%
     - 13.702 (13.847)
     - SIGNOFF FAIL: ``record``; ``goals`` open
   * - ``sch_top_fixes`` (by hand)
     - 41:40
     - +81.5
     - +17.6
     - 0.56%
     - 40.079 (41.484)
     - SIGNOFF FAIL: ``gatesim``, ``levels``, ``record``; ``goals`` open

Every other check passed at each level: lock, design, bench, coverage (100%
of lines and branches at both partitions), mutants (channel 26 of 30 and 16
of 20, ingress 27 of 30 and 18 of 20), gate-level simulation, equivalence,
frozen outline, ports and pins against the frozen design, placement, grid,
routing, DRC, LVS, timing in both modes, clocks, electrical, IR drop and
power. ``record`` failed because ``runs/signoff.csv`` held no row for the new
configurations::

  error run: runs/signoff.csv has no row for sch_ingress_fixes: run once with --record, and commit it

Because the partitions failed, ``make`` did not start the top, which was
then run by hand in the same clone (``signoff run signoff/sch_top_fixes.toml
-j 5``), followed by ``make signoff-checks-fixes``. The rows of
``runs/signoff.csv`` were then written by ``--record`` runs of the three
configurations on the working build, whose release 1.5 layouts are those of
the clean build byte for byte (27 DEFs of the chain compared), and committed; the clean build
was not run again with them.

The top passed every other check: coverage 100% of lines and 98.4% of
branches, mutants 27 of 30 and 17 of 20, timing, clocks, IR drop, DRC and
LVS. Its ``gatesim`` failed to build the synthesized netlist's bench::

  error synth/build: the bench does not build: %Error: Verilator threw signal 9.

The machine had run out of memory while two ``--record`` runs of the
partitions shared it, and the kernel's log shows four Verilator processes
killed. ``levels`` fails because the partitions' reports say FAIL, for their
``record``. The gate-level check was started again alone in the same clone
(``--only gatesim``), where its 24 items passed in 540 s.

The project's own checks then ran in the clone (``make
signoff-checks-fixes``): the four-state reset simulation found no unknown
sample on 59 control outputs over 500 cycles, every scan chain shifted
(4, 4 and 24 chains), and flat timing of the functional mode at SS gave the
worst setup of +36.3 ps (ingress) and hold of +39.8 ps.In the shift mode flat timing gave
+455.9 ps of setup and +16.0 ps of hold. The clock balance passed: the
ingress's registers 5.2 ps before the channel's at SS (limit 8 ps), every
partition within -5.4 to +8.1 ps of the top's registers, and the SRAMs 15.1
ps or more after the earliest register. Each new test failed on release
1.4's RTL with its own message (7 of 7). ``check_targets.py --revision
fixes`` passed 57 items, SLVT at 2.6%, 1.1% and 12.0% and the reserve
included, and failed one::

  sch_ingress: 135.65 x 48.60 um, utilization 55.2% at the floorplan, 60.4% placed
  FAIL sch_ingress: floorplan utilization 55.2% outside (49.0, 55.0)

The frozen outline holds an ingress about 1,100 instances larger than
release 1.4's, so it starts above the bound. The miss stands in
``signoff/pending``.

The channel's ``--record`` run gave SIGNOFF OPEN (the streaming goal), as
did the ingress's, and their rows are committed. The top's ``--record`` run
had not ended when this record was written.

Channel survivors 22 and 99 of the new draw change bit 4 of the five-bit
owed count, which no test drives to 16 or more, and survivor 23 the phase
test of ``current_miss``. Survivors 15, 21, 103, 105 and 107 of the channel
and 14, 16, 17, 93 and 97 of the ingress are of the kinds argued for
release 1.3 (reset values behind gates, free orders of the done store). No
argument for the new draw is written yet.

Payload path
------------

With the fourth form (Streaming throughput above), the channel's first
sign-off on the working build caught 25 of 30 mutants of its new draw,
against the bar of 85%. Survivor 22 took bit 3 of bank 5's owed count out of
the forcing that raises the queue's urgent hold, so that at 8 owed the owner
of a forced bank shared the column slot. The rule was stated, and nothing
checked it. The DRAM checker now fails a column command to another bank
while a forced bank's owner has bursts left (from the third cycle that the
checker sees it forced and owned), and ``+test=forced_owner`` keeps one bank
of each group busy at ``T_REFI`` 192 and ``T_CCDL`` 7 so that busy banks are
forced while owned (83 times). The test fails on a copy with survivor 22's
change::

  ERROR dfi0 cycle 4926: column command to bank 0 while the owner of bank 5, forced and owned since cycle 4922, has bursts left

A review of the payload path from its rules alone found the rows F9 to F12
of the Design review. For F10 the SRAM's enable was first held low in a
cycle whose read takes the waiting write. That changed the channel's
synthesis by 134 cells (3,400.3 to 3,413.2 um2) and put its utilization at
the floorplan at 55.0%, just over the check's bound, so the enable was put
back and the documents now say that such a read's word is never used.

The layouts of the payload path's netlists kept the frozen outline and
pins. Their 880 MHz rounds changed 1.30%, 1.94% and 2.15% of the instances
of the channel, the ingress and the top, and left setup of +19.0, +23.5 and
+21.9 ps and hold of +15.2, +16.6 and +20.4 ps in the flow's own figures.
The channel starts at 54.8% utilization at the floorplan.

Two ``--record`` runs of the partitions side by side, each with five cores,
ran out of memory: the kernel killed Verilator builds of the channel's
coverage and the ingress's activity run. Partition runs were then taken one
or two at a time with fewer cores.

Release build
-------------

A fresh clone of commit ``2999f73`` with an empty build folder, beside the
lock, built every level with ``make -j1 fixes equiv-fixes``. All 27 DEFs of
the release 1.5 chain (three levels, three stages) are byte for byte those
of the working build. ``signoff run`` with ``--release`` then ran in the
clone:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup at SS (ps)
     - Hold at FF (ps)
     - IR drop
     - Power (goal), mW
     - Mutants (all, control)
     - Verdict
   * - ``sch_channel_fixes``
     - +19.2
     - +14.2
     - 1.32%
     - 6.408 (6.649)
     - 26 of 30, 15 of 20
     - SIGNOFF PASS
   * - ``sch_ingress_fixes``
     - +36.6
     - +16.3
     - 0.46%
     - 13.755 (13.847)
     - 27 of 30, 18 of 20
     - SIGNOFF PASS
   * - ``sch_top_fixes``
     - +26.7
     - +20.2
     - 0.57%
     - 40.564 (41.484)
     - 27 of 30, 17 of 20
     - SIGNOFF PASS

The top's rows of ``runs/signoff.csv`` came from a ``--record`` run on the
working build, whose power figure counted no partition power because that
build's partition reports had judged earlier GDS files of the same layouts
(1.175 mW). Its power row was therefore recorded in the clone with
``--only power`` once both partitions had passed there, at 40.564 mW with
each channel at 6.408 and the ingress at 13.755 mW, and the top's
``--release`` run followed at commit ``50ea562``, which adds only records,
documents and the make flags to ``2999f73``.

The project's own checks ran in the clone on the same netlists (``make
xprop-fixes scan-shift-fixes fixes-bench-cases flat-timing-fixes
clock-tree-fixes`` and ``check_targets.py --revision fixes``). The four-state
reset simulation found no unknown sample on 59 control outputs over 500
cycles, every scan chain shifted (4, 4 and 24 chains), and each of the eight
new tests failed on release 1.4's RTL with its own message. Flat timing gave
+26.7 ps of setup at SS (the top) and +14.2 ps of hold at FF (the channels)
in the functional mode, and +460.7 and +16.2 ps in the shift mode.
``check_targets.py`` passed 57 items and failed the ingress's utilization at
the floorplan (55.2%), as before. The clock balance passed but for one
item::

  FAIL SS sch_ingress registers mean against sch_channel: 191.6 ps against 183.0 ps, +8.6 ps (limit +/-8 ps)

The ingress's tree is padded at its root toward the channel's insertion in
whole buffers of about 20 ps; with the new channel one buffer took it from
below the target to 10 ps above it at the tree's estimate. In the top every
partition lies within -3.0 to +8.7 ps of the top's registers at SS (limit 30
ps) and the timing passes at every level and flat, so the miss stands in
``signoff/pending`` rather than as a new layout of the ingress and the top.

In the same clone, ``make handoff-rev880_1.5`` (after ``make eco``, whose
880 MHz views the hand-off constraints take as well) wrote the package of
release 1.5, 38 files from the layouts that the three ``--release`` runs
judged. CI (``.ci/run`` in a fresh clone of ``50ea562`` with an empty
``HOME``) passed its 13 steps in 807 s.

Survivors of the new draws: channel 13 (an age bit of the ACT choice), 15
and 105 (reset values of a bank's refresh wait), 21 (a gate enable's reset
term), 23 (the direction in the hit and miss summaries, which change only
when rows are closed), 91, 100 (bit 4 of the owed count, never reached), 107
and 109; ingress 14 and 16 (free orders of the done store), 17, 93 and 97
(reset terms of gate enables); top 5 (a holding register gate's reset
term), 9 (the done store's order), 10 (a read phase that turns with no write
waiting, which shows no WR), 92 and 110 (a bank's wait counters) and 96. Survivor 91 rewrites the younger waiting
write's slot in cycles where that write is moved up anyway, because no read
follows two waiting writes, so it cannot be seen. The others are not argued.


Refresh floor
-------------

The Design review's F1 and F2 set a second floor on ``T_REFI``, ``T_RAS`` +
``T_RP`` + ``T_RFCPB`` + ``T_RCD`` + ``T_FAW`` + 4 x S, which the Scheduling
rules derive from one forced bank's sequence. No run had reached it, and the
DRAM checker took 32 x S alone as the supported range, so below the second
bound it kept judging settings that the Interface does not support. The new
test ``refresh_floor`` sets the row timings up to their maxima, with
``T_REFI`` at the floor where that sequence sets it, and starts each setting
from ``rst_n`` with a read to bank 15 of every channel (F1's case), then
keeps every bank queued with misses and hits for eight intervals. The
checker now stops its refresh checks below either bound. It runs after
``startup_refresh`` in the sign-off bench, and every setting passed:

.. list-table::
   :header-rows: 1

   * - ``T_RAS``, ``T_RP``, ``T_RFCPB``, ``T_RCD``, ``T_FAW``
     - ``T_RRDS``, ``T_RRDL``, ``T_WR``, ``T_RTP``
     - ``REF_POSTPONE``
     - ``T_REFI``
     - Banks forced while owned
     - Forced REFpbs to banks with waiting requests
   * - 127, 63, 127, 63, 63
     - 15, 15, 63, 15
     - 8
     - 506
     - 39
     - 114
   * - 127, 63, 127, 63, 63
     - 15, 15, 63, 15
     - 1
     - 506
     - 36
     - 98
   * - 29, 16, 127, 63, 18
     - 5, 6, 18, 4
     - 8
     - 277
     - 12
     - 120
   * - 127, 63, 53, 16, 18
     - 5, 6, 18, 4
     - 8
     - 301
     - 17
     - 85
   * - 127, 63, 127, 63, 18
     - 5, 6, 63, 15
     - 2
     - 422
     - 8
     - 103

With ``+refi=192``, the review's F1 case, the test fails on release 1.5's
RTL as ``make fixes-bench-cases`` requires::

  ERROR cycle 21972: T_RAS 127, T_RP 63, T_RFCPB 127, T_RCD 63, T_FAW 63, T_RRDS 15, T_RRDL 15, T_WR 63, T_RTP 15, T_REFI 192, REF_POSTPONE 8: 9 requests unsent and 103 outstanding after 20000 cycles

Scratch runs of an earlier copy of the test, with the checker's old range
and an offset below each floor, passed at one cycle below every floor. At
20 cycles below, the three settings whose floor lies more than that above
32 x S passed their checks (257, 281 and 402 cycles), and the other two fell
under 32 x S, where the checker stops. The runs therefore show the bound
holding, not how tight it is, and the bound stays unproved.

The first form of the test wrote its registers in traffic just before its
``rst_n`` and failed 19 times on release 1.5's RTL::

  ERROR dfi1 cycle 16785: REFpb to bank 11 while bank 4, the forced bank that falls due first, has been closed and ready for its REFpb since cycle 16784

Bank 4's PRE came in cycle 16768 while ``T_RP`` was being written from 16
to 63. While a write is on its way the bench takes the lower of the old and
the new timing, which suits the DRAM's minimum times but not the rule that a
forced bank's REFpb comes once its timings allow: the channel had counted 63
cycles. The test now writes its registers while ``rst_n`` holds the
channels, and the checker's weakness is listed in the README and the release
notes.

The new run list changes the design description of every level, so each
was synthesized again. The netlists came out as before and no layout stage
ran. In the working build, ``signoff run`` with ``--release`` then gave
SIGNOFF PASS for ``sch_channel_fixes`` and ``sch_ingress_fixes``, each with
three cores side by side. The top's run with eight cores beside a clone's
ingress run with four failed ``coverage``, because Verilator was killed for
memory (signal 9), and the clone's ingress failed ``gatesim`` the same way.
Neither was a finding of the design.

A fresh clone of ``7d1f058`` with an empty build folder, beside the lock,
then built every level with ``make -j2 fixes equiv-fixes`` in six minutes.
All 27 DEFs of the release 1.5 chain are byte for byte those of the working
build, and each netlist was proved equal to the patched RTL. ``signoff run``
with ``--release`` there, the partitions two at a time with three cores and
the top alone with eight, gave SIGNOFF PASS at all three levels with the
figures of the earlier release build: setup at SS +19.2, +36.6 and
+26.7 ps, hold at FF +14.2, +16.3 and +20.2 ps, power 6.408, 13.755 and
40.564 mW, mutants 26 of 30 and 15 of 20, 27 of 30 and 18 of 20, 27 of 30
and 17 of 20, with the same survivors, and coverage 100% (the top's branches
98.5%). The bench's runs took 66, 56 and 56 s. The project's own checks in
the same clone gave the results of the earlier build: the four-state reset,
scan shift (4, 4 and 24 chains), flat timing (+26.7 and +14.2 ps in the
functional mode, +460.7 and +16.2 ps in shift) and the nine bench cases
passed, ``check_targets.py`` passed 57 items and failed the ingress's
utilization (55.2%), and the clock balance failed only the ingress against
the channel (+8.6 ps), both listed in ``signoff/pending``. CI (``.ci/run``
in a fresh clone of ``f557904``, which adds only records and documents, with
an empty ``HOME``) passed its 13 steps in 1001 s.


850 MHz revision
----------------

Release 1.0 was still the 850 MHz revision that the chip took, although it
keeps six of the seven defects that release 1.5 mends (1, 2 and 4 to 7) and
the hit-latency defect listed for 1.4. Release 1.5's die now serves as the
850 MHz revision as well. Its final layouts, after the 880 MHz round and the
reserve stage, are signed off at the frozen design's clocks by three new
configurations, ``sch_channel_fixes_850``, ``sch_ingress_fixes_850`` and
``sch_top_fixes_850``. Each keeps the locked limits, reads the frozen
design's ``func.sdc`` (and ``shift.sdc``), holds the outline, ports and pins
to the frozen design in its ``[frozen]`` table, and has release 1.5's goals
for the streaming figure (28.4), the hit latency (5 cycles) and power. The
top's description gives ``clk`` at 850 MHz and ``cfg_clk`` at 425 MHz, and
the power workload runs at the bench's own period of 850 MHz. The top is
judged against the partition views that the package delivers.

The 850 MHz stage of the layouts (``make fixes-layout-<level>``) was not
taken. It has no ECO reserve, and the top's stage at those constraints is
routed against the partitions' final views, so no top matches the
partitions' 850 MHz stage. One die for both revisions also gives the chip
one set of layouts, netlists and views.

Tests on release 1.0's RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5's bench runs on the frozen RTL with the same top-level ports.
``make fixes-bench-cases-1.0`` runs six of the new tests there, each alone,
and requires each to fail with its own message. The first error of each:

.. list-table::
   :header-rows: 1

   * - Test
     - First error on release 1.0's RTL
   * - ``owner_turn``
     - cycle 2029: dfi1 sideband tag 107 beat 0: first read burst while the
       write tag 103 owns bank 0 with 1 bursts to go
   * - ``idle_channel_hit``
     - cycle 901: trial 0: row hit to idle channel 1 takes 324 cycles, more
       than 5, another channel had 36 requests in flight
   * - ``hit_followers``
     - cycle 561: row hit followed by 1 hits on channel 0 takes 6 cycles,
       more than 5
   * - ``line_successor``
     - cycle 601: read, write, read sent in cycles 532, 533, 534: channel 0
       turned to writes with the first burst of tag 041 in cycle 553, and no
       cycle since cycle 535 allowed the turn
   * - ``input_register_wait``
     - cycle 1574: read in cycle 1507, write in cycle 1510, read in cycle
       1516, the first one's last burst in cycle 1518: channel 3 turned to
       writes with the first burst of tag 06e in cycle 1526, and no cycle
       since cycle 1510 allowed the turn
   * - ``starved_mark``
     - cycle 1278: channel 0, writes, read reaching the input register 3
       cycles after the first one's last burst: first burst of tag 010 to the
       starved bank in cycle 1103, 6 cycles after the last burst in cycle 1097

No other kind of error appears in these six runs. ``refresh_postpone`` was
run on release 1.0 as well but is not a case: the bench counts each bank's
refreshes by the per-bank phases of release 1.1, which release 1.0 does not
have, so in cycle 1708 it reports a REFpb to bank 15 of every channel, which
owes none by its phase, long before the test's own setting. The run also
reported banks that still owe a refresh 3,000 cycles after ``REF_POSTPONE``
was lowered (28 errors), but on a refresh rule that release 1.0 does not
follow, so it shows nothing about defect 1 there. Its failure on release
1.4's RTL, which has the same cause, stands, as do the other tests'
(``make fixes-bench-cases``, 9 of 9 cases pass in this build).
``startup_refresh`` is left out because release 1.0 does not have that
defect.

Build and sign-off
~~~~~~~~~~~~~~~~~~

The machine had no build folder at the start. ``make -j3 fixes
equiv-fixes`` in the checkout of ``d9805c2`` built the frozen design's
layouts, release 1.4's sources from the patches, every level of release 1.5
and its proofs in 3.5 minutes, and eqcheck proved each final netlist equal
to the patched RTL. Cells, areas, wire length and hold of every level came
out equal to release 1.5's rows in ``runs/signoff.csv`` (channel 170,586 um
of wire, ingress 127,722 um, top 97,086.9 um).

``--record`` runs of the figure checks (bench, size, placement, routing,
slack, exceptions, constrained, power, ir) wrote the new rows of
``runs/signoff.csv``. The top's power row first counted no partition power,
because no partition run at 850 MHz had passed yet, and was recorded again
with ``--only power`` once both had. The ``--release`` runs then gave:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Wall time (min:s)
     - Setup at SS (ps)
     - Hold at FF (ps)
     - IR drop
     - Power (goal), mW
     - Mutants (all, control)
     - Verdict
   * - ``sch_channel_fixes_850``
     - 26:22, five cores
     - +33.2
     - +14.2
     - 1.29%
     - 6.237 (6.649)
     - 26 of 30, 15 of 20
     - SIGNOFF PASS
   * - ``sch_ingress_fixes_850``
     - 21:39, five cores
     - +66.8
     - +16.3
     - 0.45%
     - 13.467 (13.847)
     - 27 of 30, 18 of 20
     - SIGNOFF PASS
   * - ``sch_top_fixes_850``, first run
     - 26:37, eight cores
     - +66.8
     - +20.2
     - 0.56%
     - 39.549 (41.484)
     - 27 of 30, 17 of 20
     - SIGNOFF FAIL: ``coverage``
   * - ``sch_top_fixes_850``, second run
     - 28:21, eight cores, alone
     - +66.8
     - +20.2
     - 0.56%
     - 40.525 (41.484)
     - 27 of 30, 17 of 20
     - SIGNOFF FAIL: ``record``
   * - ``sch_top_fixes_850``, at ``ce0c5e6``
     - 29:07, eight cores, alone
     - +66.8
     - +20.2
     - 0.56%
     - 39.549 (41.484)
     - 27 of 30, 17 of 20
     - SIGNOFF PASS

The partitions ran side by side with the files of ``bc732cd`` (the runs
started at ``02961f9`` with the reworded ``signoff/pending`` that
``bc732cd`` commits), and the top's first two runs at ``cd1cec9``, which adds
only its power row. The top's first run went beside the 880 MHz ingress run with five
cores, and failed ``coverage`` because the kernel killed Verilator's build
of the bench for memory (7.5 GB resident), as in the working build of the
Refresh floor; its 30 other checks passed. The second run, alone, passed
coverage and failed ``record``, with 40.525 mW against the recorded 39.549.
The 880 MHz partition runs of the same layouts had passed in the meantime,
and the top took each partition's power from the last passing run that had
judged its GDS, which was now the 880 MHz one (4 x 6.408 + 13.755 mW against
4 x 6.237 + 13.467 mW, 0.97 mW more). Each of release 1.5's top
configurations now names the report of its own revision's partition runs
in its ``[[macro]]`` entries, and ``--only power`` then gave 39.549 mW at
850 MHz and 40.564 mW at 880 MHz, the recorded figures. The third run, at
``ce0c5e6``, gave SIGNOFF PASS.
The survivors of the mutant draws are those of the 880 MHz runs, listed
under Release build.

Each level's setup grows by the share of the 40.1 ps longer period that
lies inside the level on its worst path. The channel's worst path starts at
a ``cfg_*`` input with 65% of the period outside at both clocks, so it gains
14.0 ps (+19.2 to +33.2 ps). The ingress's worst path at 880 MHz, inside the
done store, gains the whole 40.1 ps, and an output path to ``scan_out[2]``,
with 75% outside, becomes the worst at +66.8 ps. The top gains 40.1 ps
(+26.7 to +66.8 ps). Hold is the same as at 880 MHz, since the layouts and
clock trees are the same. The cells' power falls with the clock (the
channel's from 2.708 to 2.616 mW, 3.4%), the SRAMs' by less (3.701 to
3.620 mW), since part of theirs is the assumed figure.

Own checks
~~~~~~~~~~

The project's own checks of the 850 MHz revision (``make
signoff-checks-fixes-850``, run step by step) read the same netlists as at
880 MHz and its own sign-off runs:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Four-state reset simulation (``make xprop-fixes``)
     - passes, no unknown sample on 59 control outputs over 500 cycles
   * - Scan shift through every chain (``make scan-shift-fixes``)
     - passes, 4, 4 and 24 chains
   * - Flat timing at 850 MHz (``make flat-timing-fixes-850``)
     - func +66.8 ps setup at SS (the top) and +14.2 ps hold at FF (the
       channels), shift +460.7 and +16.2 ps
   * - Clock balance (``make clock-tree-fixes-850``)
     - fails one item, as at 880 MHz: ``FAIL SS sch_ingress registers mean
       against sch_channel: 191.6 ps against 183.0 ps, +8.6 ps (limit +/-8
       ps)``; in the top every partition lies within -4.9 to +8.7 ps of the
       top's registers over SS and FF
   * - ``check_targets.py --revision fixes_850``
     - 57 passed, 1 failed: ``FAIL sch_ingress: floorplan utilization 55.2%
       outside (49.0, 55.0)``; IR drop 0.56% at the top plus 1.29% in the
       channel, 1.85% against 3%
   * - Tests on release 1.4's RTL (``make fixes-bench-cases``)
     - 9 of 9 cases pass
   * - Tests on release 1.0's RTL (``make fixes-bench-cases-1.0``)
     - 6 of 6 cases pass

Both misses are the die's and stand in ``signoff/pending`` for both
revisions.

Hand-off
~~~~~~~~

``make handoff-rev850_1.5`` at ``179fcc3`` wrote the package of the 850 MHz
revision, 38 files: every level's GDS, LEF, Liberty at SS, TT and FF,
netlists with and without supplies, SPEF and SDC files from the frozen
design's constraints, with ``budgets.tsv`` at 850 MHz, the ``eco_rounds.tsv``
of release 1.5 and a manifest that ties each level to its ``--release`` run.
``make handoff-rev880_1.5`` at ``ffff791`` wrote ``rev880_1.5`` from the same
layouts after the 880 MHz runs of this build (SIGNOFF PASS at all three
levels with the figures of the clone of ``7d1f058``). The packages of
release 1.0 were not written, because its configurations were not run
again in this build.

The hand-off SDCs of both packages were compared with the project's
constraints (and, for ``rev880_1.5``, the flow's reports) on the package's
files alone. In each, 5 of 24 comparisons miss, all on the pessimistic side,
at output ports at SS and FF::

  FAIL sch_ingress rev850_1.5 func SS setup: slack 29.54 ps at scan_out[2], project's constraints: 65.25 ps at scan_out[2], pessimistic by 35.71 ps
  FAIL sch_top rev850_1.5 func FF setup: slack 304.78 ps at scan_out[16], project's constraints: 324.46 ps at u_channel3/scan_in[2], pessimistic by 19.68 ps
  FAIL sch_channel rev880_1.5 func SS setup: slack 10.27 ps at done_source[0], flow's final report: 19.00 ps at rp_hold[1]$_DFF_P_, pessimistic by 8.73 ps, the flow's reconvergence credit of 9.60 ps at that port

These are the known weakness of the virtual clocks' output paths (run
record Self-contained constraints for the hand-off), larger at the
ingress's ``scan_out[2]`` than the 29.9 ps seen before.

Release 1.5's own checks at 880 MHz ran in this build too, with the
results of the clone of ``7d1f058``: flat timing +26.7 and +14.2 ps in the
functional mode and +460.7 and +16.2 ps in shift, the clock balance failing
only the ingress against the channel (+8.6 ps), and ``check_targets.py
--revision fixes`` 57 passed and 1 failed (the ingress's utilization).

Not run in this build: ``make signoff`` as one command, release 1.0's six
configurations and their own checks, and the comparisons of the other
packages' hand-off SDCs.

CI (``.ci/run`` in a fresh clone of ``63d6323``, with an empty ``HOME``)
passed its 14 steps in 947 s, the top's bench at the 850 MHz clocks among
them (136 s).
