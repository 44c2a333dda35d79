Integration notes
=================

``sch_top`` is the hardened command scheduler of a four-channel GDDR6 memory
controller, about 320 × 160 um in the ASAP7 PDK. It takes requests from the
L2 fabric on the request link, returns completions to the data path and
announces write-buffer slots to it, drives four DFI command groups towards
the two PHYs, and holds its timing registers behind an AXI4-Lite port. The
signals and their cycle timing are defined in the Interface. These notes give
what the chip must provide around the block.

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
clock gate, and must be held at 0 in the functional mode. The chain lengths
are those of the hand-off netlist.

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

The outline and pin positions are first figures until RTL freeze and are
given exactly by the block's LEF abstract.

Routing layers
~~~~~~~~~~~~~~

The block routes on M1 to M7 and leaves M8 and above to the chip. Every third
M7 track over the whole outline is kept free for chip wiring passing over the
block. These are the first track of the PDK's M7 grid inside the outline and
every third track after it. M7 is vertical with a 64 nm pitch, so one track in
every 192 nm is left to the chip. The block's abstract shows those tracks
clear, and the block places neither signal wires nor straps on them.

Supplies
~~~~~~~~

The supplies are ``VDD`` and ``VSS``, and the block's supply pins are its M7
straps, which are single-track wires on the tracks that are not reserved. The
chip connects them from M8. The block's 3% static drop budget is measured
from those pins, so any drop in the chip's grid above them comes on top. The
six SRAMs are estimated at 9.8 mW together.

Outside drivers and loads
~~~~~~~~~~~~~~~~~~~~~~~~~

Every input, clocks included, is assumed to be driven by a
``BUFx2_ASAP7_75t_L``, and every output to drive 10 fF. Each interface leaves
a share of its clock's period to the chip. An input may arrive that share of
the period after the clock edge at the block's port registers, and an output
is valid at the port by the rest of the period less that share. Inputs must
hold until that clock edge.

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

The resets and ``scan_en`` have no cycle timing at the ports.
