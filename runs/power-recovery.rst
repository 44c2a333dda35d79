Power recovery with clock gates
===============================

Release 1.3 lowers the standard cells' power of release 1.2 by clock gates
on registers that seldom change, chosen from the breakdown in the run record
Power breakdown of release 1.2, and lays the channel, the ingress and the
top out again on release 1.2's floorplan (Specification, Power recovery).
This record covers the two builds on the working tree. The release build's
figures are in the run record Release 1.3 build. Every power figure is an
estimate: TT, activity from a simulation without cell delays, and the SRAMs'
Liberty and assumed power.

First build
-----------

The first patch gated the bank wait counters, the refresh debts, the done
store and the free maps. Synthesis gave 146 clock gates in the channel
(against 66) and 573 in the ingress (against 537), and every netlist was
proved equal to the patched RTL. The first layouts showed three faults
before any power figure.

The floorplan script sizes the outline from the netlist's cell area, so the
new channel came out at 71.712 x 101.520 um against release 1.2's 70.848 x
101.520 um. The floorplan now takes the outline from release 1.2's DEF when
``OUTLINE_DEF`` names it. With the outline held, sign-off's frozen check
still failed every pin, because the pin placer follows the netlist::

  FAIL  frozen       2 of 4 items passed, 77 s
          fail pins: 248 changes: cfg_batch_max[0] (was M5 38.448 101.436 38.472 101.52, is M5 38.352 101.436 38.376 101.52), ...
          fail pin_order: 208 changes: ...

The floorplan now also places every signal pin where release 1.2 has it.
The top's 880 MHz round changed 3.58% of its instances to take hold from
9.7 ps to 18.2 ps, and stopped at the revision's limit of 3%. Release 1.3 is
a new netlist and not a round of the revision, so its rounds run without
that limit and keep their targets of 15 ps.

Sign-off of the partitions then gave:

.. list-table::
   :header-rows: 1

   * - Level
     - ``power_mw`` (goal)
     - Release 1.2
     - Other failures
   * - channel
     - 6.756 (6.649)
     - 7.255
     - frozen (pins), goals
   * - ingress
     - 13.650 (13.847)
     - 14.830
     - frozen (pins), clocks

The ingress's clock slew failed on one leaf::

  fail slew/func/TT: 69.534 ps (at most 60), u_completion.stamp[13]$_SDFF_PP0_/CLK; 6 of 3343 pins over

That leaf buffer drove 20 registers spread over 28 um, six of them at its
far end. The clock tree builder was then given leaf clusters of 20 um at
every level of release 1.3. That option never reached the tree builder,
because the layout hooks replaced the stage's options with the skew limit
(found while laying out release 1.5, run record Release 1.5). The second
build's trees, and release 1.3 as released, were therefore built without it,
and the second build passed the slew check on its own netlists.

The channel missed its goal by 0.107 mW. Its registers' power fell from
1.979 to 1.415 mW, but the clock network rose from 0.992 to 1.048 mW, since
the tree builder put a buffer behind most of the 80 new gates. The largest
group left was the dependency matrix, 841 bits at 0.328 mW behind one gate
that opens whenever a request arrives or retires, although almost every row
is empty.

Second build
------------

The patch now gives each row of the dependency matrix a gate of its own.
A review of the row gates found no functional fault and one gap in their
verification (Design review, P8), which the queue's lockstep run closes.
With the pins held and the row gates, every level gives SIGNOFF PASS:

.. list-table::
   :header-rows: 1

   * - Level
     - ``power_mw`` (goal)
     - Release 1.2
     - Standard cells, 1.2 to 1.3
     - Setup at SS, hold at FF
   * - channel
     - 6.374 (6.649)
     - 7.255
     - 3.55 to 2.67 mW (-24.8%)
     - +17.3 ps, +14.6 ps
   * - ingress
     - 13.662 (13.847)
     - 14.830
     - 4.83 to 3.66 mW (-24.2%)
     - +32.9 ps, +14.9 ps
   * - top
     - 40.334 (41.484)
     - 45.005
     - 20.2 to 15.5 mW (-23.1%)
     - +82.9 ps, +18.0 ps

The ingress's setup fell from +42.3 ps to +32.9 ps. Its flow reported
+53.1 ps at 880 MHz before the round in the first build and +22.6 ps in the
second. The paths were traced on the release build's sign-off databases
(run record Release 1.3 build) with sign-off's own SS timing session and
``report_checks``. Release 1.2's worst path is the output ``wba_tag[1]``,
which in 1.3 keeps +108.0 ps. The new worst path runs from
``u_launch.read_pointer[2]`` to ``u_launch.queue_free[4]``, the launch
buffer's free count, through the same 20 gates and four full adders in both
netlists. Release 1.2's flow at 850 MHz had sized that chain in SLVT and LVT
cells, and its path keeps +329.9 ps. The new layout's repair stopped at its
own margin and left the chain in RVT::

                        data path   launch clock   capture clock   slack
  release 1.2 (SL, L)     730.6 ps      229.7 ps       200.5 ps    +329.9 ps
  release 1.3 (R)        1015.1 ps      214.2 ps       184.0 ps     +32.9 ps

The new tree moved both clock arrivals by about the same amount, so the
tree is not what cost the slack. The slack that 1.2 held
above its bar came from the 850 MHz flow's sizing, which 1.3 does not repeat.
The channel's sign-off groups moved as follows (mW)::

                  release 1.2   release 1.3
  clock               0.992         0.960
  sequential          1.979         1.099
  combinational       0.580         0.610

Reserve reach at the top
------------------------

The project's reserve check then failed one cell of the top::

  FAIL sch_top: reserve reach, worst 35.56 um (output396, to cluster 8), at most 33.0 um, over 7794 cells, 1803 exempt, 1 beyond

``output396`` is a port buffer on the west edge beside channel 0. The
planner chooses centres from a grid, which is 2.4 um at the top, and no grid
point within 28 um of the buffer was allowed, so the planner took the buffer
to be out of every cluster's reach. The check works in the continuous plane
and found an allowed centre at a corner of the edge band and channel 0's
keep-out. The planner now also offers, for each cell that no grid point
reaches, the allowed centre nearest to it on the cell's own lines and at the
corners of the edges and keep-outs (``--exact-reach``, the 1.3 top only).
A first form of it tried only the cell's own lines, moved the cluster to
33.08 um and still failed. The second added 39 centres and passed::

  PASS sch_top: reserve reach, worst 29.67 um (output396, to cluster 3), at most 33.0 um, over 7794 cells, 1803 exempt

Release 1.2's plan, made without the option, is unchanged byte for byte.
The top's stage and its sign-off were run again on the new plan.

Equivalence, lockstep and own checks
------------------------------------

Each final netlist is proved equal to the patched RTL (``make
equiv-power``). Each gated unit runs in lockstep with its released form
(``make power-lockstep``), 50,000 cycles on legal inputs and 20,000 on
unconstrained ones with random resets, comparing every output and gated
register in every cycle, with no difference. Five cases, each dropping one
enable term, make it fail::

  PASS case bank_act_gate_without_precharge: cycle 136: act_wait differs, released 11, gated 0, seed 1
  PASS case done_store_group_without_arrival: cycle 14: done_bits differs, released 4, gated 0, seed 1
  PASS case free_map_slots_group_without_release: cycle 5584: free_bits differs, released fffffffffffffffffffffff000000040, gated fffffffffffffffffffffff000000000, seed 1
  PASS case queue_row_without_retire: cycle 386: entry_dep[13] differs, released 8000, gated 8020, seed 1
  PASS case refresh_debt_without_refpb: cycle 186: owed_count[10] differs, released c, gated d, seed 1

The lockstep runs hold ``scan_en`` at 0 and have no cell timing. The
four-state reset simulation and the scan shift through every chain pass on
the release 1.3 netlists.
