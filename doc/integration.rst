Integration notes
=================

``sch_top`` is the hardened command scheduler of a four-channel GDDR6 memory
controller, 324.432 × 170.64 um in the ASAP7 PDK. It takes requests from the
L2 fabric on the request link, returns completions to the data path and
announces write-buffer slots to it, drives four DFI command groups towards
the two PHYs, and holds its timing registers behind an AXI4-Lite port. The
signals and their cycle timing are defined in the Interface. The chip takes
release 1.5's die at both clocks: the 850 MHz revision is the package
``rev850_1.5`` and the 880 MHz revision is ``rev880_1.5``, which hold the
same layouts, netlists and views with each revision's constraints, budgets
and sign-off runs (Release 1.5). These notes give what the chip must provide
around the block. They hold as well for the packages of release 1.0, the
frozen design at 850 MHz (``rev850``) and its 880 MHz revision
(``rev880``), which differ only in the cells and wires that the revision's
timing ECO changed, and which stay buildable as released. Release
1.1 (``rev880_1.1``) is the 880 MHz revision with staggered refresh in its
channels, and what it changes for the chip is given in Release 1.1. Release
1.2 adds a reserve of spare cells for later metal-only changes, given in
Release 1.2, release 1.3 lowers the block's power with clock gates, given
in Release 1.3, release 1.4 limits the watermarks, given in Release 1.4, and
release 1.5 mends seven defects of the scheduler, given in Release 1.5.

Figures marked as estimates rest on the SRAM macros ``fakeram7_64x28`` (one
in each channel) and ``fakeram7_256x34`` (two in the ingress). The platform
gives them a typical timing view only, which the constraints read at every
corner with twice the usual derate (10% early and late), and their power is
taken as 1.2 mW and 2.5 mW each. Their real timing, clock pin load and power
will differ.

Clocks
------

``clk`` and ``cfg_clk`` must come from one clock generator. ``cfg_clk`` is
``clk`` divided by two, with each rising edge on a rising edge of ``clk``.
Which of the two ``clk`` edges carries it is free.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``cfg_clk``
   * - functional, first revision
     - 850 MHz
     - 425 MHz
   * - functional, second revision
     - 880 MHz
     - 440 MHz
   * - scan shift
     - 100 MHz
     - 50 MHz

The rising edges of ``clk`` and ``cfg_clk`` may differ by at most 30 ps at the
block's ports, in either direction. The block's constraints model this skew
as clock uncertainty between the two clocks, added to the setup and hold
uncertainty of every path between them.

Clock, reset and test pins
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Pin
     - Connect to
   * - ``clk``
     - M5, north edge, x = 162.204 um
     - the chip's ``clk`` tree, from a ``BUFx2_ASAP7_75t_L`` or a stronger
       driver
   * - ``cfg_clk``
     - M4, west edge, y = 110.220 um
     - the clock generator's ``clk`` divided by two, on its own tree
   * - ``rst_n``
     - M5, north edge, x = 163.212 um
     - the reset of the ``clk`` domain, which also resets the request sender
       and the data path
   * - ``cfg_rst_n``
     - M4, west edge, y = 110.796 um
     - the reset of the register domain, which also resets the AXI4-Lite
       master
   * - ``scan_en``
     - M4, west edge, y = 117.516 um
     - the test controller's shift enable, tied or driven to 0 in the
       functional mode
   * - ``scan_in[23:0]``, ``scan_out[23:0]``
     - M4, west edge, y = 88.9 to 140.9 um
     - the test controller's chain ports, or ``scan_in`` tied to 0 where the
       chip has no scan

The exact pin shapes are those of the block's LEF.

Clock arrival
~~~~~~~~~~~~~

The port budgets of the block count from the mean clock arrival at its own
registers, not from the edge at its ``clk`` pin. The chip must therefore clock
the registers on the other side of each interface at that mean arrival, and
any difference comes out of the interface's share of the period. The block's
timing views carry the insertion of both clocks as minimum and maximum clock
tree paths for every input transition, so the chip's timing sees the block as
a clock sink with that insertion.

.. list-table:: Clock arrival at the block's registers (ps)
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - mean arrival at the top's ``clk`` registers from an ideal ``clk`` pin
     - 337.3
     - 254.9
     - 207.4
   * - the same behind a ``BUFx2_ASAP7_75t_L`` on ``clk``
     - 379.8
     -
     - 226.2
   * - skew among the top's ``clk`` registers
     - 13.3
     -
     - 6.4
   * - mean of the ``cfg_clk`` registers against the top's ``clk`` registers
     - −4.4
     -
     - −5.0
   * - mean of each partition's registers against the top's ``clk`` registers
     - −4.0 to +15.2
     -
     - −6.9 to +4.3
   * - skew inside a channel, inside the ingress
     - 33.7, 26.4
     -
     - 20.1, 20.1
   * - SRAM clock pins after the earliest register of their partition
       (estimate)
     - +18.4 to +37.8
     -
     - +16.1 to +23.8

The first row is the clock figure of the top's timing views, written with
the frozen layout. The other rows are from the run record Clock tree
insertion and skew, measured on the whole sign-off runs of the 850 MHz
design at commit ``006a6d8``. The 880 MHz revision held every clock net and
clock pin, and its figures lie within 0.1 ps of these.

Resets
------

``rst_n`` and ``cfg_rst_n`` are active low and may be asserted and released
at any time. They are synchronized inside the block, so the chip needs no
synchronizer of its own for them.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
     - Must also reset outside the block
   * - ``rst_n``
     - 8 cycles of ``clk``
     - ingress, channels, performance counters
     - the request sender, and the data path's write buffer and completion
       handling
   * - ``cfg_rst_n``
     - 4 cycles of ``cfg_clk``
     - registers, AXI4-Lite slave
     - the AXI4-Lite master

A transfer on a port in the two or three cycles in which its reset is still
being synchronized is void, and every transfer still in progress when the
reset takes effect is lost. The master on the other side must therefore be
reset with the same signal. For the AXI4-Lite port this means that the master
must not hold a half-finished write or read across a ``cfg_rst_n``.

``rst_n`` alone leaves the DRAM and the PHYs running, and the channels
start again with PREab about 128 cycles after it ends. Where the chip
initializes the DRAM, it must hold ``rst_n`` until the DRAM accepts commands.
``cfg_rst_n`` alone returns every register to its default while traffic
continues.

Request link
------------

The sender is reset by the same ``rst_n`` as the block and starts from zero
credits. Counting the first rising edge of ``clk`` that samples ``rst_n`` high
as edge 0, the block grants its first credit no earlier than edge 3 and no
later than edge 6. The sender must be out of reset and counting credits from
edge 3 at the latest. A credit that it misses stays reserved in the block, and
the link then runs with one credit fewer until the next reset.

Credits and requests exchanged while ``rst_n`` is being synchronized are void
at both ends. The block holds at most 8 credits outstanding, and the sender
may send one request for each credit, at most one a cycle. A request sent
without a credit is an error of the sender, after which the block's
behaviour is undefined.

Write-buffer allocation
-----------------------

Every accepted write is given one of the data path's 128 write-buffer slots.
The slot and the write's tag appear on ``wba_*`` two cycles after the write
was valid on the request link, with no back-pressure.

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle, from ``wba_valid`` in cycle a
   * - the data path has written the line into the slot
     - by the end of cycle a + 4
   * - first WR of the write on ``dfi<c>_col_*``
     - a + 3 at the earliest
   * - that WR's sideband
     - two cycles after the WR
   * - the data path reads the slot for a WR
     - during the eight cycles that start with its sideband
   * - the slot is given to another write
     - 16 cycles after the sideband of the last WR at the earliest

The data path needs no release message. It may treat a slot as its own until
the read window of the write's last WR has closed.

DFI command and sideband
------------------------

Each channel drives one row command and one column command a cycle at most,
never to the same bank. Its sideband group ``dfi<c>_sb_*`` carries the tag,
write-buffer slot, direction and burst number of the column command issued
exactly two cycles earlier. The PHY or the data path uses it to take write
data from the slot for a WR and to route read data to its tag for an RD. The
PHY's write and read latencies are counted from the command, not from the
sideband.

Completion link
---------------

``cpl_valid`` stays high with the same fields until a cycle in which
``cpl_ready`` is high. Completions of different requests come in any order.
While ``cpl_ready`` is high at least every second cycle and no new requests
arrive, every outstanding completion is delivered within 1,100 cycles.

Scan
----

The block is full scan with 24 chains on ``scan_in[23:0]`` and
``scan_out[23:0]``. Chains 0 to 3 are in the ingress, chains 4 + 4c to 7 + 4c
in channel c, and chains 20 to 23 in the top's own logic. Chains 22 and 23
hold the ``cfg_clk`` registers and must be shifted on ``cfg_clk``, the others
on ``clk``. ``scan_en`` is 1 in the shift mode, where it also opens every
clock gate, and must be held at 0 in the functional mode. The chains are the
same in both revisions, because the ECO round changed no flop. In release 1.1
the first chain of each channel (chains 4, 8, 12 and 16) holds 1,028 flops,
because the refresh change added 40 flops to it and removed 12.

.. list-table::
   :header-rows: 1

   * - Chains
     - Level
     - Clock
     - Flops in each
   * - 0, 1, 2, 3
     - ingress
     - ``clk``
     - 835, 836, 836, 836
   * - 4 + 4c to 7 + 4c
     - channel c
     - ``clk``
     - 1,000, and 1,028 in chain 4 + 4c in release 1.1
   * - 20, 21
     - top
     - ``clk``
     - 395
   * - 22, 23
     - top
     - ``cfg_clk``
     - 94, 95

A full load therefore takes 1,000 shift cycles of ``clk``, and 1,028 in
release 1.1.

Physical
--------

Port edges
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - north
     - ``req_*``, ``req_credit``, and ``clk`` and ``rst_n`` at the middle
   * - east
     - ``cpl_*``, ``wba_*``
   * - south
     - ``dfi0_*`` to ``dfi3_*`` from west to east, channels 0 and 1 towards
       the west PHY and channels 2 and 3 towards the east PHY
   * - west
     - ``axi_*``, ``cfg_clk``, ``cfg_rst_n``, ``scan_en``, ``scan_in``,
       ``scan_out``

The outline is 324.432 × 170.64 um, and the pin positions are given exactly
by the block's LEF. Signal pins are on M4 on the east and west edges and on
M5 on the north and south edges.

Routing layers
~~~~~~~~~~~~~~

The block routes on M1 to M7 and leaves M8 and above to the chip. Every third
M7 track over the whole outline is kept free for chip wiring passing over the
block. M7 is vertical, and the PDK's grid puts its tracks at
x = 0.016 + 0.064 n um. The reserved tracks are n = 0, 3, 6 and so on, at
x = 0.016 + 0.192 k um for k = 0 to 1689, which are 1,690 of the 5,069 tracks
inside the outline. Each runs the full height of the block and takes a
32 nm wire. The top's floorplan places a routing obstruction on each of them,
and the block has neither signal wires nor straps there.

The top's LEF obstructs M1 to M6 over the whole outline. On M7 it obstructs
only the block's own wires and supply straps, so a chip router that reads it
sees the reserved tracks as free. The abstract step writes that layer from
the layout without the reservation obstructions, which serve only the
block's own router.

Supplies
~~~~~~~~

The supplies are ``VDD`` and ``VSS``, and the block's supply pins are its M7
straps. Each is a 32 nm single-track wire over the full height of the block,
on the two free tracks between a pair of reserved ones, ``VSS`` on the
western and ``VDD`` on the eastern. The pairs repeat every 2.88 um, from
x = 1.616 um (``VSS``) and 1.680 um (``VDD``), 112 straps of each net. The chip
connects them from M8.

The static drop allowed on each rail is 3% of the supply, measured from these
pins. It is split into 1.5% inside a partition and 1.5% in the top, and none of
it is kept for the chip, so the drop in the chip's own grid down to the pins
comes on top of the 3%. The measured drops below were taken at 0.7 V with the
power of the streaming workload, 43.6 mW for the whole block at 850 MHz and
44.8 mW at 880 MHz, of which the six SRAMs make up 9.8 mW (estimate).

.. list-table:: Static drop at sign-off, worst point of each rail (% of the supply)
   :header-rows: 1

   * - Level
     - Limit
     - ``VDD`` 850 MHz
     - ``VSS`` 850 MHz
     - ``VDD`` 880 MHz
     - ``VSS`` 880 MHz
   * - ``sch_channel``
     - 1.5
     - 1.27
     - 1.29
     - 1.29
     - 1.32
   * - ``sch_ingress``
     - 1.5
     - 0.35
     - 0.45
     - 0.36
     - 0.45
   * - ``sch_top``, partitions as loads at their pins
     - 1.5
     - 0.60
     - 0.59
     - 0.61
     - 0.61

The figures are from the whole sign-off runs of each level, at commit
``006a6d8`` for 850 MHz and ``4b826a9`` for 880 MHz. A channel's worst point
adds its own drop to the top's, at most 1.93% (``VSS``, 880 MHz, estimate),
so 1.07% of the block's 3% was not used at sign-off.

Outside drivers and loads
~~~~~~~~~~~~~~~~~~~~~~~~~

Every input, clocks included, is assumed to be driven by a
``BUFx2_ASAP7_75t_L``, and every output to drive 10 fF. Each interface leaves
a share of its clock's period to the chip, which the block's constraints and
the Port budgets state (Top-level ports). An input may arrive that share of
the period after the mean clock arrival at the block's registers, and an
output is valid at the port by the rest of the period less that share. Inputs
must hold until that clock edge.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Chip's share
     - At 850 MHz
     - At 880 MHz
   * - request link
     - ``req_*`` in, ``req_credit`` out
     - ``clk``
     - 50%
     - 588 ps
     - 568 ps
   * - completion link
     - ``cpl_*`` out, ``cpl_ready`` in
     - ``clk``
     - 45%
     - 529 ps
     - 511 ps
   * - write-buffer allocation
     - ``wba_*`` out
     - ``clk``
     - 45%
     - 529 ps
     - 511 ps
   * - DFI command
     - ``dfi<c>_*`` out
     - ``clk``
     - 40%
     - 471 ps
     - 455 ps
   * - AXI4-Lite
     - ``axi_*``
     - ``cfg_clk``
     - 40%
     - 941 ps
     - 909 ps
   * - scan, in shift
     - ``scan_in``, ``scan_out``
     - ``clk``, ``cfg_clk`` for chains 22 and 23
     - 50%
     - 5 ns, 10 ns
     - 5 ns, 10 ns

The resets and ``scan_en`` have no cycle timing at the ports. The block's
views are timing models without variation of their own, so the chip must
derate their arcs as the top derates its partitions' arcs, by 10% early and
late.

Release 1.1
-----------

Release 1.1 replaces the refresh interval counter of each channel with the
staggered per-bank refresh phases of the Scheduling rules (Refresh). The
change was made as a functional ECO on the routed channel of the 880 MHz
revision. The ingress, and the top's own netlist, placement and wires, are
those of ``rev880``.

Nothing changes at the block's pins. The top's LEF, outline, pin positions,
supply straps and reserved tracks are those of ``rev880``, and the clocks,
resets, port budgets and outside drivers and loads above hold unchanged. The
register map is also unchanged, but a ``T_REFI`` below 32 times the longer of
``T_RRDL`` and ``T_FAW``/4 is not supported (Interface, Registers).

The chip must take these files of release 1.1 in place of those of
``rev880``:

- the channel's GDS, netlists with and without supplies, and SPEF, which
  are new
- the top's GDS, which contains the new channels
- the timing views of the channel and of the top
- the hand-off constraints of the channel, whose virtual clocks follow the
  new clock arrival

The arcs of the new timing views differ slightly from those of ``rev880``,
and so does the channel's clock insertion. The largest changes in the top's
views are at ``scan_in[4]``, ``scan_in[8]``, ``scan_in[12]`` and
``scan_in[16]``, which feed the longer chains.

The channel's LEF, the top's netlists and SPEF and every view of the ingress
are those of ``rev880``. The hand-off constraints of the ingress and the top
differ from those of ``rev880`` only in the lines that name the database.

Release 1.2
-----------

Release 1.2 adds an ECO reserve of spare cells with their tie cells, and
decap, to the routed levels of release 1.1, so that a later functional change
can be made in the layers from V1 up (Specification, ECO reserve). It was made
as an ECO on the base layers of all three levels, ``make spares``. The spares
drive nothing, and no cell of release 1.1 was moved, removed or resized.

Nothing changes at the block's pins or in its function. The LEF of every
level equals that of release 1.1, and the outline, pin positions, supply
straps, reserved tracks, clocks, resets, port budgets, outside drivers and
loads, register map and scan chains hold unchanged. The spare flops are on no
chain, so the chain lengths of Scan hold for release 1.2.

The chip must take these files of release 1.2 in place of those of release
1.1, for all three levels:

- the GDS, with the spares, tie cells and decap
- the netlists with and without supplies, which contain the spares and tie
  cells
- the SPEF
- the timing views, whose clock insertion lies within 0.1 ps of release
  1.1's at every corner in the clock reports that come with them

.. include:: spare_map.rst
   :start-after: .. part: stage
   :end-before: .. part: summary

The figures are the stage's own, from each level's run of ``make spares`` on
the router's extraction at 1,136.36 ps, and are generated from its report
with the spare map. The top's run read the partitions' new views. Release
1.2's sign-off runs and equivalence proofs are not among these figures.

Spare map
~~~~~~~~~

The spare map gives each cluster's centre, the box that holds its spares and
tie cells, and its contents, from each level's final layout. A standard
cluster holds 32 spares (28 gates, a TIEHI and 3 flops) and 3 tie cells, a
dense one twice that, with the masters given in the Specification (ECO
reserve, Size and mix). A cluster with no register of its level near it holds
no flops. The channel's map is in the partition's own coordinates and holds
for all four copies, which are placed in one orientation. A point of channel c
lies in the die at that point plus the origin of ``u_channel<c>``, and a point
of the ingress at that point plus the origin of ``u_ingress``. The first
table's last column counts the level's cells for which no cluster has all of
its spares within 33 um, measured between cell centres. The map is generated
by ``scripts/spare_map.py`` from each level's final layout, plan and stage
report, which it checks against one another and against the reserve's plan.

.. include:: spare_map.rst
   :start-after: .. part: summary
   :end-before: .. part: clusters

Metal-only fix
~~~~~~~~~~~~~~

A change after release 1.2 that fits in the reserve is made on the routed
level, and only V1 and the layers above it change:

#. Map the changed logic onto the spares' masters. A 2:1 multiplexer is an
   AO22 with an inverter, a constant 1 is the TIEHI spare's output, and new
   state takes spare flops.
#. Pick, from the spare map, a cluster with every spare that the fix uses
   within 33 um of the cells whose nets it joins, and one that holds flops
   where the fix needs state. At the top, the cells
   counted in the first table's last column have no such cluster. They lie
   along the south edge, above the ingress and in the middle of the plain
   channel under it, and a fix there takes the nearest cluster
   (Specification, ECO reserve, Placement).
#. Check the spare's slack budget. The detour's delay follows from its leg
   lengths as in the reach rule (Specification, ECO reserve, Placement), and
   every path through it must keep the revision's 15 ps targets for setup at
   SS and hold at FF. A fix can neither resize a cell nor change its
   threshold, so a fix on the worst paths cannot be closed this way.
#. Cut the tie net's wire at each input pin taken into use. Cut the router's
   own wire at the pin, its M2 segment or the via that it placed, and never a
   shape of the cell's own layout. The spare flop's D, SE and SI have M2
   shapes and V1 cuts inside the cell, and SE is joined only by them. A tie
   cell whose last load is cut stays in place.
#. Route the new nets on M2 and above, M2 to M6 in a partition and M2 to M7
   at the top with the reserved M7 tracks left free, and reach the pins with
   V1. A spare flop's CLK goes to a leaf net of the clock domain that the fix
   needs, one that is ungated or whose gate's enable the new logic wants, its
   SE to ``scan_en`` and its SI and QN into a chain of that clock. The flop
   has no reset, so the fix adds one in logic where the state needs it
   (Specification, ECO reserve, Connection).
#. Extract the level again and run its whole sign-off, and the top's with
   the new partition views where a partition changed. Every cell must stand
   where it stood, with its master, so that no base layer changed.
#. Prove the routed netlist equivalent to the changed RTL.
#. Hand off the level's GDS, netlists, SPEF and views, and the top's GDS and
   views where a partition changed, with the new chain lengths where a flop
   joined a chain.

Release 1.3
-----------

Release 1.3 adds clock gates to registers that seldom change (Specification,
Power recovery) and lays every level out again from the RTL on release 1.2's
floorplan, with its own 880 MHz round and ECO reserve. The function, register
map, clocks, resets, port budgets, outside drivers and loads are those of
release 1.1. At the pins nothing changes: the outline, the pin positions and
their order, the supply pins and straps and the reserved M7 tracks are release
1.2's, which each level's sign-off holds in its frozen check, so the LEF of
every level equals release 1.2's.

The chip must take every file of release 1.3 in place of release 1.2's, for
all three levels: GDS, netlists with and without supplies, SPEF and timing
views. The views' clock insertion moves, since the trees were built again.
The mean clock arrival at the port registers, from each level's sign-off run
at SS, TT and FF, is:

.. list-table:: ps
   :header-rows: 1

   * - Level
     - Release 1.2
     - Release 1.3
   * - channel
     - 217.0, 158.0, 124.8
     - 214.4, 155.5, 121.7
   * - ingress
     - 216.5, 158.8, 125.8
     - 204.0, 148.2, 116.4
   * - top
     - 380.0, 282.1, 226.3
     - 345.8, 254.9, 203.7

The chains keep their number and ports. The new gates pass the clock while
``scan_en`` is high, and the chains' lengths follow from the new netlists, as
the hand-off package's netlists give them.

The block's estimated power on the streaming workload at 880 MHz and TT is
40.33 mW against 45.01 mW in release 1.2, of which 24.82 mW is the SRAMs'
Liberty and assumed power, so the supply's static drop and the chip's power
budget may take the lower figure. The idle and mixed workloads are in the run
record Release 1.3 build. Every figure is an estimate.

The spare clusters are planned by the rules of release 1.2 on the new
layouts, so their places and number differ. A metal-only fix on release 1.3
takes the spare map below, with the steps of Release 1.2.

.. include:: spare_map_1.3.rst
   :start-after: .. part: summary
   :end-before: .. part: clusters

Release 1.4
-----------

Release 1.4 limits the watermarks that the channels apply to the queue depth
and sets ``ID`` to 0x5343_4802, so that firmware can tell this die from the
earlier ones (Interface, Registers). The registers keep and read back the six
bits written, and the channels apply min(``WM_HIGH``, 29) and
min(``WM_LOW``, 28). Firmware written for a deeper die may therefore write
any watermark up to 63. An applied ``WM_HIGH`` of 29 never starts a write
batch while a read waits, and every other register, port and rule is that of
release 1.3.

The change is made in the metal layers of the top alone (Specification,
Watermark limit). The channel and the ingress are release 1.3's, file for
file, and the top keeps every cell, its fill, its pins, its outline and its
clock tree. At the top only these mask layers change, from the mask list of
the release (run record Metal-only ECO of release 1.4):

.. list-table::
   :header-rows: 1

   * - Level
     - Layers that differ from release 1.3
   * - channel
     - none
   * - ingress
     - none
   * - top
     - M2 to M7, and V1 to V6; the merged M1 mask is unchanged, the new
       VIA12 vias landing within the cell pins

The chip takes the top's new GDS, netlists, SPEF and timing views, and keeps
the channel's and the ingress's files of release 1.3. The top's LEF, the
pins and their order are release 1.3's. The top's clock insertion does not
change, because no flop and no clock buffer moved. The sign-off run of the top gives
40.33 mW and 0.56% of static drop, as in release 1.3 (run record Metal-only
ECO of release 1.4).

The fix used 29 spares of the top's reserve, in clusters 9 and 3, and none of
the partitions'. A later metal-only fix takes the spare map below, with the
steps of Release 1.2.

.. include:: spare_map_1.4.rst
   :start-after: .. part: left

Release 1.5
-----------

Release 1.5 mends seven defects of the scheduler (Release notes, Version
1.5) and sets ``ID`` to 0x5343_4803, so that firmware can tell the die. The
ports, the register map and the register fields are those of release 1.4.
What changes at the ports is the order of commands and completions where
the rules changed: forced REFpbs and PREs go in the order in which the banks
fall due, a new phase waits for the other direction's owners, the phases
turn as the Scheduling rules state, a request to a channel no longer
waits behind requests for another channel in the ingress, and an enqueue no
longer holds every first burst of its channel for a cycle. ``T_REFI`` is
supported from the floor given in the Interface (Registers), so firmware
must not write a smaller value.

The same die is both revisions. Its layouts are signed off at 850 MHz by
``sch_channel_fixes_850``, ``sch_ingress_fixes_850`` and
``sch_top_fixes_850``, and at 880 MHz by ``sch_channel_fixes``,
``sch_ingress_fixes`` and ``sch_top_fixes``. A chip at 850 MHz takes
``rev850_1.5`` and one at 880 MHz takes ``rev880_1.5``. The two packages
differ only in their SDC files, ``budgets.tsv`` and the sign-off runs named
in ``manifest.tsv``, and firmware reads the same ``ID`` from both.

Every level is laid out again from the RTL, with its own 880 MHz round and
ECO reserve. At the pins nothing changes: the outline, the pin positions and
their order, the supply pins and straps and the reserved M7 tracks are the
frozen design's, which every release has kept and each level's sign-off
holds in its frozen check, so the LEF of every level equals release 1.4's.
The chip must take every file of release 1.5 for all three levels: GDS,
netlists with and without supplies, SPEF and timing views. The mean clock
arrival at the port registers, from each level's sign-off run at SS, TT and
FF, is:

.. list-table:: ps
   :header-rows: 1

   * - Level
     - Release 1.4
     - Release 1.5
   * - channel
     - 214.4, 155.5, 121.7
     - 214.6, 155.5, 121.7
   * - ingress
     - 204.0, 148.2, 116.4
     - 211.0, 152.9, 119.8
   * - top
     - 345.8, 254.9, 203.7
     - 349.6, 258.4, 206.3

The chains keep their number and ports, and their lengths follow from the
new netlists. The block's estimated power on the streaming workload at
880 MHz and TT is 40.56 mW against 40.33 mW in release 1.4. A metal-only
fix on release 1.5 takes the spare map below, with the steps of Release 1.2.

.. include:: spare_map_1.5.rst
   :start-after: .. part: summary
   :end-before: .. part: clusters

Hand-off package
----------------

``make handoff`` collects the package of each revision in
``build/handoff/rev850/``, ``build/handoff/rev880/``,
``build/handoff/rev880_1.5/`` and ``build/handoff/rev850_1.5/``, from the
layout and sign-off outputs as they
stand. The packages of releases 1.1 to 1.4 are written by ``make handoff``
at their own commits (README). It fails when an input is missing, and it fails when the GDS or DEF of
a level, or a partition view that the top read, differs from the one that
the level's whole sign-off run passed.

Every level of ``rev880_1.5`` comes from ``build/fixes_spares/<level>/``,
with the extraction at the end of the reserve stage as its SPEF, and is tied
to its own run, ``sch_channel_fixes``, ``sch_ingress_fixes`` or
``sch_top_fixes``. Its ``eco_rounds.tsv`` has a row for each level's 880 MHz
round and one for its reserve stage. ``rev850_1.5`` holds the same files
of every level, tied to the runs ``sch_channel_fixes_850``,
``sch_ingress_fixes_850`` and ``sch_top_fixes_850``, with the same
``eco_rounds.tsv``, and SDC files and budgets at 850 MHz.

.. list-table:: Files of each revision
   :header-rows: 1

   * - File
     - Contents and use
   * - ``manifest.tsv``
     - The commit that the package was built from (marked ``modified`` when
       the work tree differed from it), the sign-off run of each level, and
       the size and sha256 of every other file.
   * - ``SHA256SUMS``
     - The same sums, for ``sha256sum -c``.
   * - ``budgets.tsv``
     - Port budgets of every level at the revision's periods, in both modes,
       generated from the Port budgets and the constraints.
   * - ``eco_rounds.tsv``
     - ``rev880``, ``rev880_1.1``, ``rev880_1.2``, ``rev880_1.5`` and
       ``rev850_1.5``. For each ECO round and
       level: setup WNS and TNS and hold WNS and TNS before and after,
       instances before and after, added, resized and removed, their share of
       the start's instances, the SLVT share and the router's violations. In
       ``rev880_1.1`` a row with the round ``refresh`` gives the same figures
       for the refresh change of the channel. In ``rev880_1.2`` a row with
       the round ``spares`` for each level gives the reserve stage: spares,
       tie cells and decap cells added, cells moved and nets rerouted, and
       ``-`` where the stage has no such figure.

.. list-table:: Files of each level, in ``sch_top/``, ``sch_channel/`` and ``sch_ingress/``
   :header-rows: 1

   * - File
     - Contents and use
   * - ``<level>.gds``
     - Layout. The top's contains its partitions. The PDK has no layout for
       the two SRAM macros, so their cells are empty, and the chip must merge
       the macros' own layout.
   * - ``<level>.lef``
     - Abstract for placement and routing, with its pins and supply straps.
   * - ``<level>_ss.lib``, ``<level>_tt.lib``, ``<level>_ff.lib``
     - Timing views at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
       (0.77 V, 0 C), with the clock insertion of each clock. Arcs that pass
       an SRAM inside a partition are estimates.
   * - ``<level>.v``
     - Netlist without supplies, fill and taps, for simulation and timing.
       The top's instantiates ``sch_channel`` four times and ``sch_ingress``
       once, whose netlists are in their own folders.
   * - ``<level>_supplies.v``
     - Netlist with ``VDD`` and ``VSS`` and every cell, fill and taps
       included, for LVS.
   * - ``<level>.spef``
     - Parasitics of the level's own nets from the router's extraction, one
       file for every corner. Flat timing of the chip reads the top's and
       each partition instance's.
   * - ``<level>_func_ss.sdc``, ``<level>_func_ff.sdc``, ``<level>_shift_ss.sdc``, ``<level>_shift_ff.sdc``
     - Self-contained constraints of the level in each mode, one file for
       each corner.

The chip needs the partitions' files only for flat timing, for simulation of
the whole netlist, and to check the merged GDS.

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

The hand-off constraints are plain SDC files, one for each level,
revision, mode and corner, made by ``scripts/handoff_sdc.tcl`` from the
project's constraints on the final netlist and SPEF of that revision. Every
figure is written as a number, and no file sources another or reads a
variable. The port delays do not refer to a register inside the block. Each
is given against a virtual clock named after the block's clock with the
suffix ``_registers`` (``clk_registers``, ``cfg_clk_registers``), which has
the same period and waveform. Its early and late source latencies are the
block's clock arrival at its registers at the stated corner, taken at the
register nearest the mean arrival, as the project's constraints do. The first
lines of each file name the database, the corner and that mean.

A file is read with ``read_sdc`` after the block's netlist and SPEF and the
kit's Liberty of the same corner, and at the top after the partitions'
Liberty views. It sets the block's own clocks propagated. Where the block is
used as a macro, the virtual clocks' latencies are set to the arrival of the
chip's clock at the block's pins plus the block's insertion delay, and the
chip's registers then see the budgets that the block was built to.

The virtual clocks share no clock tree with the block, so output paths carry
no clock reconvergence credit. Read on the package's files alone, the files
give the flow's worst paths in shift mode, inside the block and from the
inputs. An output path is worse than the flow's own report by the credit
that the flow gives it for the tree that its launching register shares with
the reference register, to within 0.1 ps. At the worst output paths of each
level this is 3.7 to 12.8 ps. That credit does not exist at the chip, where the capturing
register is clocked by another tree, so the files are on the safe side
(run record Self-contained constraints for the hand-off).
