Specification
=============

Rankinite-SCH is the command scheduler of a four-channel GDDR6 memory
controller. It takes read and write requests for 128-byte lines from the L2
fabric, hashes each address to a channel, bank and row, queues the request in
its channel and issues ACT, PRE, PREab, REFpb, RD and WR commands on each
channel's DFI command interface. When the last column command of a request
has been issued, its tag is returned to the data path as a completion. The
block is built in the ASAP7 PDK at 850 MHz, and a second revision reaches
880 MHz by timing ECOs on the same design.

The ports, registers, link rules and address map are defined in the Interface
document, and what a channel may issue is defined in the Scheduling rules.
This document describes how the design meets them.

Design
------

Levels and units
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Own cells (estimate)
     - Macros
   * - top
     - ``sch_top``
     - 1
     - 10,000
     - none
   * - ingress partition
     - ``sch_ingress``
     - ``u_ingress``
     - 18,000
     - two ``fakeram7_256x34``
   * - channel partition
     - ``sch_channel``
     - ``u_channel0`` to ``u_channel3``
     - 22,000 each
     - one ``fakeram7_64x28``

The design has about 116,000 placed cells and six SRAM macros. The sign-off
levels carry the module names. The four channels are one hardened block
placed four times, so ``sch_channel`` has no parameter or tie-off that
differs between copies. The cell counts are first estimates, which the first
synthesis replaces.

Queue depth is the size lever, and 24 to 48 entries are allowed
(``QUEUE_DEPTH`` in ``sch_pkg``). The first synthesis of a channel counted
18,927 cells at 24 entries, 21,250 at 28, 21,814 at 29, 22,773 at 30 and
23,740 at 32, so the depth is set to 29, the nearest to the estimate of
22,000. The payload SRAM has 64 words, so any depth in that range fits.

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Function
   * - top
     - ``sch_regs``
     - AXI4-Lite slave and the register table, on ``cfg_clk``.
   * - top
     - ``sch_perf``
     - Performance counters, on ``clk``.
   * - top
     - reset synchronizers
     - Two ``sch_sync`` flops for each reset and the ``clk``-domain reset
       pipeline register.
   * - ingress
     - input stage
     - Input register at the port, address hash, input buffer of 8 entries
       (bypassed for a channel of which it holds no request) and the launch
       register to the channels.
   * - ingress
     - credits and allocation
     - Credit grant with reservation, request-ID allocation over two banks,
       write-buffer slot free list and the allocation link.
   * - ingress
     - outstanding-request table
     - 512 entries in the two ``fakeram7_256x34``.
   * - ingress
     - completion
     - Done store, round-robin search, table read, completion output
       register, arrival stamp and latency events.
   * - channel
     - input stage
     - Channel input register with the row-hit and same-line dependency
       evaluation.
   * - channel
     - queue
     - Scheduling fields in flops, age matrix, payload in the
       ``fakeram7_64x28``.
   * - channel
     - bank state
     - 16 bank state machines in four bank groups with their per-bank
       timers, and the ACT, four-activate-window, bank-group spacing and
       turnaround counters.
   * - channel
     - refresh
     - Refresh phase counter, which raises each bank's owed count at its
       own sixteenth of the interval (one interval counter for all banks in
       release 1.0), owed count of each bank, early and forced REFpb.
   * - channel
     - write batching
     - Read and write phases, watermarks and the ``BATCH_MAX`` bound.
   * - channel
     - pickers
     - Row picker (one ACT, PRE, PREab or REFpb a cycle) and column picker
       (the pick loop).
   * - channel
     - output stage
     - DFI output registers, 16 holding registers, sideband, completion
       event and the write-slot release delay line.

Every SRAM, clock gate and synchronizer is reached through a wrapper
(``sch_sram_256x34``, ``sch_sram_64x28``, ``sch_clock_gate``, ``sch_sync``).
The simulation models of both macros are the project's own, written from
their Liberty and LEF views, because the PDK gives ``fakeram7_64x28`` only an
empty stub and its ``fakeram7_256x34`` model ORs a write into the old word.

The pick loop is the hardest unit and is written, timed and placed first. In
one cycle every queue entry's ready bit is checked, one ready entry is
selected (a first burst ahead of remaining bursts, then the oldest), and the
ready bits of the entries to the same bank are updated for the next pick.
Taking first bursts early keeps more requests in flight, which doubles the
length of a write phase on the streaming workload and halves the number of
turnarounds. Each ready bit is an AND of a few registered bits of the entry
and of its bank group, so the loop is that AND, the age-matrix select and a
one-hot multiplexer into the DFI column register.

Data flow
~~~~~~~~~

A request that the sender drives in cycle 0 is captured in the ingress input
register at edge 1. In the next cycle its address is hashed, a request ID
and, for a write, a write-buffer slot are allocated, the outstanding-request
table entry is written, and the request leaves the ingress output register
for its channel. The input buffer is bypassed when it holds no request for
that channel and the channel has a free queue entry. A write is announced on
the allocation link in cycle 2.

The channel captures the request at edge 3 and evaluates its row hit and its
dependencies on older requests to the same line. The queue entry is written
at edge 4 and the payload (tag, source and slot) at edge 5, or at the first
later edge without a payload read. The request then
waits until its bank is open on its row, which the row picker arranges with
an ACT, or with a PRE and an ACT where another row is open.

The column picker issues the four bursts in order. At burst 0 the payload is
read from the SRAM, or taken from its waiting write, into the bank's holding
register, which supplies the
sideband of the later bursts. Every sideband follows its command by two
cycles. With the sideband of burst 3 the channel raises ``done_valid`` with
the source, and for a write it raises ``wfree_valid`` 16 cycles later.

The ingress marks the source in its done store, finds it in round-robin
order, reads the table entry and presents the completion with its tag,
direction, slot and channel. The request ID is freed when the data path takes
the completion, and the slot returns to its free list on ``wfree_valid``.

Requests and memories
---------------------

Lines and bursts
~~~~~~~~~~~~~~~~

A request is one 128-byte line. A BL16 burst on an x16 channel carries 32
bytes, so a line is four column commands (bursts 0 to 3) in one row of one
bank. Address bits 6 to 0 are never read. Four bursts a request also let the
request link keep up with the channels, because the link carries at most one
request a cycle while the four channels can issue four column commands a
cycle. At the streaming target of 27 column commands in 32 cycles on every
channel, the link carries 4 × 27 / (4 × 32) = 0.84 requests a cycle.

Outstanding-request table and the ID rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table has 512 entries indexed by the 9-bit request ID, which the channel
calls ``source``. Even IDs are kept in one ``fakeram7_256x34`` and odd IDs in
the other, at word ID / 2. An entry is written once at accept and read once at
completion.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
   * - tag
     - 12
   * - write
     - 1
   * - write-buffer slot
     - 7
   * - arrival stamp
     - 14

The word is full, so the channel that holds each ID is kept in flops (2 bits
an ID). The arrival stamp is a free-running 14-bit count of ``clk`` cycles,
and the latency event carries the completion time less the stamp, modulo
16,384.

Both macros have one port. Each new ID is taken from the bank that the
completion logic is not reading in that cycle, which sustains one accept and
one completion every cycle. When that bank has no free ID, the accept takes
the other bank and the completion read waits one cycle. An accept therefore
never waits, and because a credit is granted only while an ID is free for it,
every credited request finds an ID.

Payload SRAM
~~~~~~~~~~~~

Each channel keeps the scheduling fields of a request (write bit, bank, row,
line, burst count, hit and dependency bits, age) in flops, and its payload in
the ``fakeram7_64x28`` at the word of its queue slot.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
   * - tag
     - 12
   * - source
     - 9
   * - write-buffer slot
     - 7

The payload is written once and read once, for burst 0. The read has the
SRAM's one port whenever the column register holds a burst 0, so a write can
wait (Scheduling rules, Pipeline of a channel). Two write registers hold the
waiting writes, oldest first. The hold on first bursts keeps a third write
from arriving: a burst 0 is picked only when at most one write will wait
after the cycle's write and enqueue, so a read never finds two, and the
enqueue of the next cycle always has a register. A read whose slot matches
the older register takes the word from it in the next cycle, and the SRAM's
output of that read is not used. The register still holds the word then,
because no write is made in a read's cycle. A
waiting write is always made before its request's burst 1 leaves the column
register, since bursts 1 to 3 make no read, so no write outlives its
request. Bursts 1 to 3 are never held back.

Holding registers and the sideband
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each channel has 16 holding registers of 28 bits, one a bank. The payload
word of burst 0 is loaded into the holding register of that burst's bank,
and bursts 1 to 3 take their sideband from it. Bank ownership keeps any other
request from starting on that bank before the owner's burst 3, so the
register is never overwritten while it is in use.

Every sideband leaves two cycles after its command. The command is picked
into the DFI output register at one edge, the SRAM is read from that
registered pick at the next, and the sideband register is loaded at the edge
after that, from the SRAM output or the waiting write for burst 0 and from
the holding register for the other bursts. The offset is the same for every burst, so the data path
needs no knowledge of which burst read the SRAM.

Write-buffer slots
~~~~~~~~~~~~~~~~~~

The slot is a pointer into the data path's write buffer of 128 slots. The
ingress keeps the free slots and grants a credit only while an input-buffer
entry, an ID and a slot are free for every outstanding credit and the new
one. Each outstanding credit thus reserves a slot until its request arrives,
and a read releases its reservation when it arrives.

A write's slot is announced on the allocation link two cycles after the write
was valid. The data path must fill the slot within four cycles of the
announcement, and the first WR of the write comes three cycles after the
announcement at the earliest. For a write valid in cycle 0 the slot is
therefore full at the end of cycle 6, one cycle before the data path first
reads it at the sideband of that WR in cycle 7.

The channel raises ``wfree_valid`` 16 cycles after the sideband of the
write's last WR, through a delay line, and the ingress returns the slot to
its free list then. The 16 cycles cover the eight-cycle window in which the
data path reads the slot for that WR, with eight cycles to spare.

Done store
~~~~~~~~~~

The four channels can finish requests in the same cycle while ``cpl_ready``
is low. The ingress keeps a done map of 512 bits indexed by source. Each
``done_valid`` sets its bit, four can be set in one cycle, and the map cannot
overflow because each source is outstanding at most once.

The map is drained by a round-robin search that starts just after the last ID
served. The ID found has its table entry read and its completion loaded into
the output register, where it stays until ``cpl_ready``. A lowest-first
search would hold back high IDs indefinitely under sustained traffic with
``cpl_ready`` throttled. With the round-robin search every ID that is set is
served before any other ID is served twice. With ``cpl_ready`` high at least
every second cycle and no new requests, a completion therefore waits at most
512 completions of two cycles (1,024 cycles) plus the pipeline, which is the
1,100-cycle bound of the Interface.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period at 850 MHz
     - Period at 880 MHz
     - Period in shift
     - Logic
   * - ``clk``
     - port ``clk``
     - 1176.47 ps
     - 1136.36 ps
     - 10 ns
     - ingress, channels, counters, reset pipeline
   * - ``cfg_clk``
     - port ``cfg_clk``, ``clk`` divided by two outside the block
     - 2352.94 ps
     - 2272.73 ps
     - 20 ns
     - registers and AXI4-Lite slave

No clock is asynchronous. ``cfg_clk`` is defined in the constraints as a clock
generated from ``clk``, divided by two with its rising edges aligned, and
every path between the two clocks is timed as a synchronous path with no
exception. The partitions use ``clk`` alone. The channels' ``cfg_*`` inputs
come from the top's ``cfg_clk`` registers and are timed as ``clk`` paths in
the partitions' constraints.

A register write, the ``PERF_CLEAR`` pulse and a counter read are each one
register-to-register transfer between the two clocks, with no handshake.

Both clocks come from one clock generator outside the block. The skew
allowed between them at the ports is given in the Integration notes, and the
constraints add it to the uncertainty of every path between the two clocks.

Resets
~~~~~~

``rst_n`` resets the ``clk`` domain (ingress, channels and counters) and
``cfg_rst_n`` resets the ``cfg_clk`` domain (registers and AXI4-Lite slave).
Both are asynchronous at the ports and are synchronized in the top by two
flops of their own clock. The ``clk``-domain reset then passes one pipeline
register, so every partition sees a synchronous ``rst_n``. Every flop has a
synchronous reset or none, because no ASAP7 scan flop has an asynchronous
one. Data registers whose contents are qualified by a valid bit carry no
reset, and no word that an SRAM returns from an address not written since
reset is used. The payload SRAM can be read at such an address when a first
burst's word is taken from its waiting write (Payload SRAM).

.. list-table::
   :header-rows: 1

   * - Asserted
     - ``clk`` domain
     - ``cfg_clk`` domain
     - DRAM
   * - ``rst_n`` alone
     - Cleared. Credits, queued requests and outstanding completions are
       lost, and the counters read 0.
     - Keeps its register values. The AXI4-Lite port keeps working.
     - Untouched. Banks may stay open and refreshes may be owed.
   * - ``cfg_rst_n`` alone
     - Runs on. A timing already running ends with the value that it started
       with, and later timings use the defaults.
     - Registers return to their defaults. A transfer in progress is void.
     - Served as before.
   * - both
     - Cleared, as for ``rst_n`` alone.
     - Reset, as for ``cfg_rst_n`` alone.
     - Untouched.

After ``rst_n`` each channel follows the startup of the Scheduling rules
(Reset of the clk domain): it waits 128 cycles, issues PREab and waits
``T_RP``. The wait is longer than any timing field can hold (127 cycles), so
every timing that began before the reset has ended. PREab is therefore each
channel's first command, ahead of any REFpb or ACT, so no command meets a bank
that was left open. Every bank then owes ``REF_POSTPONE`` refreshes, so the
first row commands are 16 forced REFpb. Spaced by ``T_RRDS``, ``T_RRDL``
and ``T_FAW`` they take about 85 cycles with the defaults. In release 1.1 the
refresh phases start ``T_RP`` after the PREab, so that no bank falls due
before its startup REFpb.

A register in reset holds its default. Whichever reset ends first, the
channels therefore run their startup with either the old register values or
the defaults, and both are legal. A reset of either domain in any cycle of a
transfer between the clocks leaves that transfer done or not done, never half
done, because each such transfer is a single register load.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

The minimum low times are 8 cycles of ``clk`` for ``rst_n`` and 4 cycles of
``cfg_clk`` for ``cfg_rst_n``, as stated in the Interface. A low time of L
cycles is sampled low cleanly by at least L − 1 edges, because only the edge
at either end of the pulse can resolve either way. The synchronizer and the
pipeline delay the pulse without shortening it.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Edges in reset at the logic
     - Edges needed
   * - ``rst_n``
     - 8 cycles of ``clk``
     - at least 7
     - 1
   * - ``cfg_rst_n``
     - 4 cycles of ``cfg_clk``
     - at least 3
     - 1

One edge of reset clears every flop that holds state, for these reasons:

* Every valid bit, credit count, free map, done map, counter and state
  machine has a synchronous reset.
* Every clock gate's enable includes the domain's reset, so a gated register
  sees the same edge as an ungated one.
* The pipelines between the ingress and the channels, the sideband and
  release delay lines and the AXI4-Lite channels are cleared by their valid
  bits in that edge.
* Neither reset has to wait for another clock, because the transfers between
  the clocks carry no handshake.

From a random start state the synchronizer and the pipeline may pass junk
for up to three edges before the reset arrives, which delays the reset
without shortening it. The spare edges of ``rst_n`` cover the request sender
and the data path, which the same reset clears outside the block.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``clk``
     - ``cfg_clk``
   * - ``func``
     - 0
     - 850 MHz (880 MHz in the second revision)
     - 425 MHz (440 MHz)
   * - ``shift``
     - 1
     - 100 MHz
     - 50 MHz

In ``shift`` every clock gate is open and the chains of the top's ``cfg_clk``
registers shift on ``cfg_clk``.

Pipeline and latency
--------------------

The stages of a channel are listed in the Scheduling rules (Pipeline of a
channel). Every partition port is registered on both sides of its top-level
net, so each top-level net has a whole cycle less clock skew. Counted at the
ports, a write that hits an open row in an idle channel shows these events:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Port
     - Event
   * - 0
     - ``req_valid``
     - Request on the link.
   * - 2
     - ``wba_valid``
     - Slot announced.
   * - 5
     - ``dfi<c>_col_valid``
     - Burst 0 issued.
   * - 7
     - ``dfi<c>_sb_valid``
     - Sideband of burst 0.

The hit latency, as the Interface defines it, is 5 cycles against a limit of
7. The two spare cycles are kept for a register stage that timing may need on
a top-level net. The testbench prints the largest latency that it measures as
``FIGURE max_hit_latency_cycles``.

A row miss adds an ACT and ``T_RCD``, and a row conflict also adds a PRE and
``T_RP``, each subject to the timings of the bank's open row.

Timing parameters
-----------------

Every register default is legal at both clock rates. A minimum time is
rounded up at 880 MHz, the shorter period, and a maximum time is rounded down
at 850 MHz, the longer one.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Device limit
     - Cycles at 850 MHz
     - Cycles at 880 MHz
     - Default
   * - ``T_RCD``
     - 18 ns minimum
     - 15.30
     - 15.84
     - 16
   * - ``T_RP``
     - 18 ns minimum
     - 15.30
     - 15.84
     - 16
   * - ``T_RAS``
     - 32 ns minimum
     - 27.20
     - 28.16
     - 29
   * - ``T_RC``
     - 50 ns minimum
     - 42.50
     - 44.00
     - 45
   * - ``T_RRDS``
     - 5 ns minimum
     - 4.25
     - 4.40
     - 5
   * - ``T_RRDL``
     - 6 ns minimum
     - 5.10
     - 5.28
     - 6
   * - ``T_FAW``
     - 20 ns minimum
     - 17.00
     - 17.60
     - 18
   * - ``T_WR``
     - 20 ns minimum
     - 17.00
     - 17.60
     - 18
   * - ``T_RTP``
     - 4 ns minimum
     - 3.40
     - 3.52
     - 4
   * - ``T_RFCPB``
     - 60 ns minimum
     - 51.00
     - 52.80
     - 53
   * - ``T_REFI``
     - 1900 ns maximum
     - 1615.0
     - 1672.0
     - 1615
   * - ``T_CCDS``
     - 1 cycle
     - 1
     - 1
     - 1
   * - ``T_CCDL``
     - 2 cycles
     - 2
     - 2
     - 2
   * - ``T_WTRS``
     - 4 cycles
     - 4
     - 4
     - 4
   * - ``T_WTRL``
     - 7 cycles
     - 7
     - 7
     - 7
   * - ``T_RTW``
     - 8 cycles
     - 8
     - 8
     - 8

``T_RC`` is exactly 44 cycles at 880 MHz. Its default of 45 is the sum of the
``T_RAS`` and ``T_RP`` defaults, which an ACT, PRE and ACT on one bank take
anyway, so the extra cycle costs nothing. At 880 MHz the ``T_REFI`` default is
1835 ns, which refreshes 3.5% more often than the device needs. The column
spacings and turnarounds are set in clock cycles and scale with the clock.
How a changed parameter takes effect is stated in the Interface (Registers).

Address hash
------------

The hash is given in the Interface (Address map). The channel bits count the
line address, so consecutive lines go to the four channels in turn. Within a
channel the next two bits of the line address select the bank group, so
consecutive lines of one channel fall in different bank groups. The four
bursts of one request are spaced by ``T_CCDL`` (2 cycles), while bursts to
different bank groups need only ``T_CCDS`` (1 cycle). With two requests in
different bank groups in flight the picker can alternate between them and
fill every column slot, which the streaming target needs.

The bank bits then advance, so 16 consecutive lines of a channel cover all 16
banks before the line within the row advances, and a stream keeps its rows
open. The low row bits are folded into the channel, bank group and bank
fields, so addresses that differ only in their row are spread over banks
instead of meeting as row conflicts in one bank.

Write batching and refresh
--------------------------

The rules are in the Scheduling rules (Write batching, Refresh). With the
defaults a write batch starts at 24 queued writes and ends at 8.

The wait of a request of one direction behind a phase of the other is
bounded. Once it is queued, the phase issues at most the rest of its
``BATCH_MAX`` (64) column commands and then continues until its own oldest
waiting request has finished, before it turns. The requests that own their banks at
the turn then finish, with at most three bursts each. The new phase lasts
until a request of its own direction has finished, so a single waiting
request is served in it.

A request that conflicts with the open row of its bank is not held back by
younger hits for long. When it is the oldest waiting request of the current
phase, its bank is marked starved, no new first burst goes to the bank, and
the bank is precharged as soon as its owner has finished, so the wait is a
few bursts plus ``T_RTP`` or ``T_WR``, ``T_RP`` and ``T_RCD``.

A forced refresh has a whole ``T_REFI`` before its bank would owe one more
refresh than ``REF_POSTPONE``. Because the owner's remaining bursts go ahead
of every other column command and no new first burst or ACT goes to the
forced bank, its REFpb follows within a short lead time. With the defaults
that lead time is at most:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - owner's last three bursts, after a turnaround
     - 8 + 2 + 2 = 12
   * - last burst to PRE (``T_WR`` after a WR)
     - 18
   * - PRE to REFpb (``T_RP``)
     - 16
   * - REFpb held by ``T_FAW`` behind recent ACTs
     - 18
   * - total
     - 64

In release 1.1 one bank falls due at a time, 100 or 101 cycles apart with the
defaults, so a forced REFpb waits only for its own lead time. Several banks
are forced together only after a reset or a lowered ``REF_POSTPONE``. Their
REFpbs, spaced by ``T_RRDS``, ``T_RRDL`` and ``T_FAW``, then add about 85
cycles, which keeps the last one within about 150 cycles of being forced,
against a ``T_REFI`` of 1,615. In release 1.0 all 16 banks were forced
together at the end of an interval in the same way.

Floorplan
---------

The outline is a rectangle of about 2:1. The four channels stand in a row
along the south edge, channel 0 in the west to channel 3 in the east,
facing the two PHYs (channels 0 and 1 the west PHY, channels 2 and 3 the east
one). Above the row lies a strip with the top's own logic in the west, next
to the AXI4-Lite port, and the ingress in the middle, above channels 1 and 2.
The request link enters the ingress from the north edge, and the completion
and allocation links leave from the ingress's east end to the east edge. No
register stage is placed on those links in the top, because the Interface
fixes the cycle of ``wba_valid``.

::

   +-----------------------------------------------------------+
   |  top logic        |          ingress          |           |
   |  AXI4-Lite west   |  request link from north  |  cpl, wba |
   +-----------------------------------------------------------+
   |  channel 0   |  channel 1   |  channel 2   |  channel 3   |
   +-----------------------------------------------------------+
       DFI 0          DFI 1          DFI 2          DFI 3

First sizes
~~~~~~~~~~~

The first sizes take 0.13 um2 a cell and 52% utilization. They are first
figures, which the first synthesis replaces. The outline is fixed at RTL
freeze.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Cell area
     - At 52%
     - Macros with halo
     - Outline
   * - channel
     - 22,000
     - 2,860 um2
     - 5,500 um2
     - 150 um2 (14.63 × 6 um)
     - 65 × 87 um
   * - ingress
     - 18,000
     - 2,340 um2
     - 4,500 um2
     - 1,090 um2 (two of 8.93 × 42 um)
     - 117 × 48 um
   * - top's own logic
     - 10,000
     - 1,300 um2
     - 2,500 um2
     - none
     - in the strip, west of the ingress

The ingress height is the SRAMs' 42 um and a few rows below them. The
die is the channel row (four channels of 65 um and three channels of up to
12 um, 296 um) with a margin at each end, about 320 um wide. It is half as
high (160 um), which holds the row (87 um), a 12 um channel and the strip
(48 um) with about 13 um to spare.

Sizes at RTL freeze
~~~~~~~~~~~~~~~~~~~

The RTL is frozen at commit ``7eb73e2``. Later RTL changes need a reason
from a report, a review or a failing test. The outline that the layout gives
at freeze replaces the first sizes:

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized cells
     - Placed cells
     - Outline
     - Utilization (placed)
   * - channel
     - 22,228
     - 25,057
     - 70.8 × 101.5 um
     - 55.4%
   * - ingress
     - 14,953
     - 17,623
     - 135.6 × 48.6 um
     - 56.2%
   * - top's own logic
     - 4,870
     - 9,547
     - die 324.4 × 170.6 um (1.90:1), 55,361 um2
     - 67.5% with the partitions

The channel is 27% larger in area than its first figure, because scan flops,
hold buffers and the port buffers are counted, so the die is wider and
taller than the first 320 × 160 um.

Plain channels between partitions are at most 12 um wide. The channel
between the strip and the row carries the four ingress buses (52 bits down
and 19 up for each channel), the register bus (112 bits to all four
channels) and the event strobes (five for each channel). At its busiest cut,
west of the ingress, it holds about 200 wires, against about 770 horizontal
tracks on M2, M4 and M6 in 12 um. No top-level signal has to cross a
partition. The longest top-level nets are the register bus to channel 3 and
the strobes back from it (about 260 um), and the ingress buses to channels 0
and 3 (about 100 um). The buses to channels 1 and 2 are about 12 um long.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Top-level ports
   * - north
     - ``req_*``, ``req_credit``, and ``clk`` and ``rst_n`` at the middle
   * - east
     - ``cpl_*``, ``wba_*``
   * - south
     - ``dfi<c>_*``, each group below its channel
   * - west
     - ``axi_*``, ``cfg_clk``, ``cfg_rst_n``, ``scan_en``, ``scan_in``,
       ``scan_out``

Each channel has its DFI pins on its south edge and its ingress, register,
event and scan pins on its north edge, with the clock pin at the middle of the
north edge. The four channels have one orientation, so their pins line up in
every copy. The ingress has the request link and its clock pin on its north
edge, the completion and allocation links on its east edge, the channel buses
on its south edge, and its reset, event and scan pins on its west edge.

Macros
~~~~~~

Macros stand flush with a partition edge, with their pins facing the logic
that uses them. Their pins are all on M4 on the macro's west side, so a macro
may be mirrored about its vertical axis but is never turned by 90 degrees,
which would put its pins across the preferred direction of M4. Each macro has
a halo that leaves room for about five hold buffers on every input, because
the SRAM pins need about 50 ps of hold at every corner.

The channel's payload SRAM is in the north-east corner, its pins facing west
into the queue. The two table SRAMs stand upright at the east end of the
ingress against its north edge, both with their pins to the west. A gap of
about 9 um between them takes the eastern SRAM's pins and hold buffers, and a
strip of about 11 um between them and the east edge holds the completion
output registers and the east pins.

Routing layers
~~~~~~~~~~~~~~

The partitions route on M1 to M6 and the top on M1 to M7. Every third M7
track over the whole outline is reserved for chip wiring passing overhead.
M7 is vertical with a pitch of 64 nm, so a reserved track comes every 192 nm.
The top places routing obstructions on those tracks by script and keeps its
own M7 wires, straps included, on the two free tracks between them.

The gap between two reserved wires is 160 nm. A 32 nm wire needs 32 nm of
spacing and fits on each free track. The next width that the M7 rules allow
is 160 nm, which needs 72 nm of spacing on each side and does not fit. The
top's M7 straps are therefore single-track wires of 32 nm.

Spare clusters
~~~~~~~~~~~~~~

The clusters of the ECO reserve stand at these centres, which the planner
chose on release 1.1's routed levels and wrote beside each level's layout of
release 1.2 (``plan.tcl``, with its reasons in ``spare_plan.log``). Dense
clusters stand at the middle of the logic that their pattern names, and
standard clusters where the reach rule needs them (ECO reserve, Placement).
The channel's centres are in its own coordinates and hold for all four
copies. The top's clusters all stand in the strip, west and east of the
ingress, and those east of it hold no spare flops. The tables are generated
from those files by ``scripts/spare_map.py``.

.. include:: spare_map.rst
   :start-after: .. part: clusters
   :end-before: .. part: decap

Power
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Grid
     - Supply pins
   * - channel, ingress
     - M1 and M2 rails, M5 and M6 straps
     - M6
   * - top
     - M1 and M2 rails for its own cells, M5 and M6 straps outside the
       partitions, M7 straps over the whole outline
     - M7 straps

The supply nets are ``VDD`` and ``VSS``. The top joins each partition's M6
pins with its M7 straps, which are the block's supply pins. The 3% static
drop allowed on each rail is split into 1.5% inside a partition and 1.5% in
the top, because the drops of the two levels add.

The SRAM powers are taken as 1.2 mW for each ``fakeram7_64x28`` and 2.5 mW
for each ``fakeram7_256x34``, 9.8 mW for the six. The standard cells' power
comes from the streaming workload's activity.

Clock tree
----------

The top builds one ``clk`` trunk from the port at the middle of the north
edge to the five partition clock pins and its own flops. It is balanced so
that the registers of every partition see the same arrival. The four
channels have one internal insertion delay because they are one block, and
the ingress is built to match it. The top is balanced against the routed
partitions' views, not earlier ones, because the insertion delay changes
between the clock tree and the routed block.

Every register of the register block is on ``cfg_clk``, so the ``cfg_clk``
tree is balanced to the mean ``clk`` arrival of the top's own registers. The
SRAMs are clocked from the same tree as the registers around them, so that no
macro is clocked early. The registers at the ports are held within 30 ps of
the mean clock arrival.

The mean register arrival of the ingress matches the channel's within 8 ps,
each measured alone with an ideal clock port, because the ports' hold checks
assume the two are clocked together and only the 8 ps hold uncertainty
covers a difference. In the chip, the mean arrival of every partition's
registers and of the ``cfg_clk`` registers lies within 30 ps of the mean of
the top's own ``clk`` registers. No SRAM clock pin comes more than 8 ps
before the earliest register of its partition. These limits are checked at
SS and FF by ``make -f timing.mk clock-tree``.

Scan and clock gating
---------------------

Every flop is a scan flop. Synthesis uses only flops that have a scan twin,
and the layout flow swaps each for its twin after the floorplan. The chains
and their numbering are given in the Interface (Scan and test). Each partition
has four chains and the top has two ``clk`` chains and two ``cfg_clk``
chains. All are stitched by location after a first placement. No chain ends
on the first flop of a synchronizer. In ``shift`` the ports of the
``cfg_clk`` chains are timed on ``cfg_clk``.

Every register bank with an enable is clocked through ``sch_clock_gate``,
which wraps the PDK's ``ICGx1_ASAP7_75t_R``. The enable of every gate
includes its domain's synchronized reset, because a synchronous reset needs a
clock edge. A register that cannot take that stays ungated. The test enable
of every gate is ``scan_en``.

Timing budget
-------------

At the slow corner (SS, 0.63 V, 100 C) a ``clk`` cycle is 1176 ps. The
constraints take 35 ps of setup uncertainty and 8 ps of hold uncertainty, and
derate cells and nets by 5% early and late. With about 250 ps of clock
insertion below the last common buffer of a path, the derates cost about
2 × 5% × 250 = 25 ps of skew, and a register-to-register path keeps about
(1176 − 35 − 25) / 1.05 = 1,063 ps of delay before derating. Hold is
checked at the fast corner as well.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every net between two partitions runs from a port register in one partition
through the top's wire and buffers to a port register in the other, so each
partition is constrained alone with a share of the cycle. The Port budgets
document derives the split from the longest such net, the register bus to
channel 3. A partition output must reach its pin by 25% of the period, the
top's wire takes 40%, and a partition input arrives at 65%. The partitions'
``rst_n`` must arrive by 40%, because it fans out to every register behind a
tree of buffers. The channel registers its ``cfg_*`` inputs, so they take the
ordinary input budget. The flat timing of each level with its partitions
checks the real paths against the cycle.

Margins for 880 MHz
~~~~~~~~~~~~~~~~~~~

The 880 MHz revision is reached by timing ECOs alone, so the 850 MHz
implementation carries the difference as extra setup margin in the flow's
repair target wherever that costs little. The sign-off constraints state only
the specification's figures. A port's outside share of the period scales with
the period, so the time left inside the block shrinks by the inside share of
the 40.1 ps difference.

.. list-table::
   :header-rows: 1

   * - Paths
     - Outside share
     - Inside at 850 MHz
     - Inside at 880 MHz
     - Margin
   * - ``clk`` to ``clk``
     - none
     - 1176.5 ps
     - 1136.4 ps
     - 40 ps
   * - ``cfg_clk`` to ``cfg_clk``
     - none
     - 2352.9 ps
     - 2272.7 ps
     - 80 ps
   * - AXI4-Lite ports
     - 40% of ``cfg_clk``
     - 1411.8 ps
     - 1363.6 ps
     - 48 ps
   * - request link
     - 50%
     - 588.2 ps
     - 568.2 ps
     - 20 ps
   * - completion and allocation links
     - 45%
     - 647.1 ps
     - 625.0 ps
     - 22 ps
   * - DFI command
     - 40%
     - 705.9 ps
     - 681.8 ps
     - 24 ps

Paths between ``clk`` and ``cfg_clk`` are timed over one ``clk`` period and
take the ``clk`` margin.

880 MHz revision
----------------

The netlist freezes at 850 MHz. The second revision runs ``clk`` at 880 MHz
and ``cfg_clk`` at 440 MHz with the same budget shares, and is reached by
timing ECO rounds on the routed databases of the first. The register
defaults are already legal at 880 MHz. Every round keeps these rules:

* The RTL, floorplan, pins and flops stay frozen.
* Sizing, Vt swaps and buffering touch at most 3% of the instances of any
  partition.
* SLVT cells stay at 35% of the cells or fewer, and hold is met at the fast
  corner.
* The round's netlist is proved equivalent to the frozen RTL and signed off.

Each round is a script on the routed database, with its own sign-off
configuration holding the same limits. Its record gives WNS, TNS and the
instances changed.

A round starts from the frozen level's routed database and times it at
1136.36 ps on extracted wires at both corners. Registers, clock gates,
macros, partitions and every clock net are held, so that the flops and the
clock trees stay as frozen. Where setup at SS or hold at FF is under 15 ps,
the round repairs on extracted wires with sizing, threshold swaps and
buffers only, routes the touched nets again and extracts once more. Hold is
taken to the same 15 ps as setup, because the first revision's hold margins
of 8 to 11 ps at sign-off leave little room for the few ps that flat timing
loses against a block alone. The partitions go first. The top's round then
reads the partition views written from the revised partitions. The 3% limit
counts instances added, removed or given another master against the
round's start, with fill and taps left out, and applies to the top as well.

From release 1.5 one die is both revisions. Its levels are laid out from
the mended RTL and taken through the round, without the 3% limit, and the
reserve stage, then signed off twice: at 880 MHz with the revision's
constraints, and at 850 MHz with the frozen design's. Every port budget and
the bound on the reset inputs are shares of the period, so setup slack can
only grow at 850 MHz and hold slack does not change, but each revision
still takes its own whole sign-off.

ECO reserve
-----------

Release 1.2 adds a reserve of spare cells, and decap, to the routed levels of
release 1.1, so that a later functional change can be made in the layers from
V1 up. The reserve is added as an ECO on the base layers, in free sites only.
No cell of release 1.1 is moved, removed or resized. The router adds the
spares' tie nets and also reroutes a few nets of release 1.1. The spares
stand in clusters, each a fixed set of gates, and of flops where a register
is near, with its own tie cells. The planner (``eco/spare_plan.py``, with the
figures in ``eco/reserve.toml``) places the clusters of a level by the rules
below, and the stage ``eco/spares.tcl`` (``make spares``) adds them.

Size and mix
~~~~~~~~~~~~

The reserve is sized from a real fix, release 1.1's refresh change in the
channel. Of the 483 cells that the change added, 481 came with the layout
tool's netlist update and 2 are buffers of the repair that followed, which
also resized 109 cells (run record Staggered refresh, Layout). By master, the
netlist update brought 40 flops, 41 tie cells (17 of them TIEHI) and 400
gates.

A count of cells understates what a fix needs, because the change's gates
have more inputs than a cluster's. The cluster is therefore also measured by
the sum over its gates of fan-in less one. A network that computes a function
of n inputs needs at least n − 1 of it, since every input must be joined to
the output. The change's 400 gates sum to 840, or 42 for a twentieth of the
change.

.. list-table::
   :header-rows: 1

   * - Function
     - Refresh change
     - Standard cluster
     - Masters of the cluster
   * - inverters and buffers
     - 141 (35%)
     - 10 (36%)
     - ``INVx1_ASAP7_75t_L`` × 8, ``BUFx2_ASAP7_75t_L``,
       ``BUFx4_ASAP7_75t_L``
   * - AND, OR, NAND2 and NOR2
     - 85 + 18 (26%)
     - 6 (21%)
     - ``NAND2x1_ASAP7_75t_L`` × 3, ``NOR2x1_ASAP7_75t_L`` × 3
   * - AO, OA, AOI and OAI
     - 137 + 10 (37%)
     - 11 (39%)
     - ``AOI21x1_ASAP7_75t_L``, ``OAI21x1_ASAP7_75t_L``,
       ``AOI22x1_ASAP7_75t_L`` × 2, ``OAI22x1_ASAP7_75t_L`` × 2,
       ``AO22x2_ASAP7_75t_L`` × 2, ``OA21x2_ASAP7_75t_L``,
       ``AO32x2_ASAP7_75t_L`` × 2
   * - XOR, XNOR, adders and majority
     - 9 (2%)
     - 1 (4%)
     - ``XOR2x2_ASAP7_75t_L``
   * - gates, and their fan-in less one
     - 400, 840
     - 28, 39
     - the masters above
   * - flops
     - 40
     - 3
     - ``SDFHx1_ASAP7_75t_R`` × 3
   * - tie cells
     - 41, of which 17 TIEHI
     - 1 TIEHI as a spare, and 3 tie cells
     - ``TIEHIx1_ASAP7_75t_L``, and ``TIELOx1_ASAP7_75t_R`` × 3, one for
       each 32 tied input pins

The cluster's sum of 39 is about nine tenths of the 42 of a twentieth of the
change, and its 3 flops give one flop to about nine gates, against one to ten
in the change. The PDK has no MUX2 cell, so an AO22 with an inverter serves as
a 2:1 multiplexer. The TIEHI is a spare, whose open output gives a fix a
constant 1. Every gate spare is LVT, the threshold at which the reach is
derived (Placement), and the BUFx4 and the x2 gates give a detour some drive.
The flops are RVT, and no spare is SLVT, so the reserve adds nothing to the
SLVT share that the revision limits. A standard cluster has 79 tied input pins
and so 3 tie cells, and 67 pins and 3 tie cells where it holds no flops
(Placement). A dense cluster holds the same contents twice, with 5 tie cells.

The plan gives the channel 8 cluster equivalents, whose 312 of fan-in less
one are about two fifths of the change's 840, and sizes the ingress and the
top by their cells of release 1.1, tie cells left out. Where the reach rule
asks for more clusters, it wins, and at every level it asked for more. The
channel's 11 equivalents hold 429 of fan-in less one, about half of the
change, and 33 flops. A fix can only use the clusters within reach of its
cells (Placement).

.. list-table::
   :header-rows: 1

   * - Level
     - Cells of release 1.1
     - Planned equivalents
   * - channel
     - 25,914
     - 8
   * - ingress
     - 17,905
     - 8 × 17,905 / 25,914 = 5.5, so 6
   * - top's own logic
     - 9,712
     - 8 × 9,712 / 25,914 = 3.0, so 3

The reserve serves fixes off the critical paths. A metal-only fix can
neither resize a cell nor change its threshold, and the refresh change
needed 109 resizes and 2 buffers to close. The channel's setup slack in the
flow is +12.3 ps at 880 MHz, so a fix on its worst paths cannot be closed
metal-only.

The reserve that the final layouts of release 1.2 hold is given below, from
the same generated file as the spare map (Integration notes, Release 1.2).
The shares count the spares and tie cells against the level's instances
after the stage and against its standard-cell area. The last column is
explained under Placement.

.. include:: spare_map.rst
   :start-after: .. part: summary
   :end-before: .. part: map

Placement
~~~~~~~~~

A metal-only fix that routes a net out to a spare and back adds two wire legs
and one gate to the path. The reach of a spare is the leg length at which
that detour costs a tenth of the revision's period at SS, 113.6 ps of
1,136.36 ps, after a late derate of 5%. ``eco/spare_reach.py`` derives it for
each gate spare from the PDK's SS NLDM tables, read by bilinear lookup, with
this model:

.. list-table::
   :header-rows: 1

   * - Part
     - Model
   * - source
     - ``BUFx2_ASAP7_75t_R`` at 40 ps input slew, loaded by the first leg and
       the spare's input
   * - legs
     - M2 at 46.2 Ohm/um and 0.185 fF/um, the largest r × c of M2 to M4 in
       the platform's RC setting. Each leg's delay is its Elmore delay into
       the pin at its end, and it adds 2.2 times that delay to the slew
       (root sum of squares with the driver's slew).
   * - spare
     - its slowest input, the worse of rise and fall, loaded by the second
       leg and the load's input
   * - load
     - ``INVx1_ASAP7_75t_R``, whose own delay is taken at the slew that it
       receives
   * - reference
     - the source driving the load directly

The detour's cost is the delay from the source's input to the load's output
less that of the direct connection. The script finds the longest leg whose
cost fits the budget. Its run (``python3 eco/spare_reach.py``) gave these
reaches:

.. include:: spare_map.rst
   :start-after: .. part: reach
   :end-before: .. part: stage

The shortest is that of ``NAND2x1_ASAP7_75t_L``, 33.3 um, so the reach is
33 um of Manhattan distance from a cell's centre to every spare of a cluster.
The reserve check runs the script and fails when the plan's reach is longer
than the shortest. The spares of a cluster spread around its centre once they
are legal, so the clusters are planned 5 um tighter, with every cell within
28 um of a cluster's centre.

The planner places a level's clusters in this order:

#. Dense clusters at the middle of the logic where late changes are
   likeliest. In the channel these are the pick loop (queue, age matrix and
   ready bits, ``u_queue.*``) and the refresh sequencer (``u_refresh.*``), and
   in the ingress the outstanding-request table's control (``u_table.*``).
   The top has none.
#. Standard clusters, the fewest that bring every cell that a cluster can
   reach within 28 um of a centre.
#. Standard clusters for the rest of the level's planned equivalents, where
   they shorten the distances most. Release 1.2 needed none.

A cluster holds flops only where a register of its level lies within 28 um
of its centre, because a spare flop must join a clock leaf and a chain near
it (Connection). The reserve check holds every spare flop within 33 um of a
register of its level. At the top all 979 registers of the top's own logic
lie west of the ingress, so the four clusters east of it hold no flops, and
neither does cluster 6 in the west strip.

Spares stay out of the keep-outs below. The planner writes them into each
level's plan, and the stage covers them with placement blockages while the
spares find their legal sites and removes the blockages afterwards. A
cluster's centre also keeps 3 um inside the places that the keep-outs leave,
so that the spares spreading around it stay out of them.

.. list-table::
   :header-rows: 1

   * - Keep-out
     - Distance
     - Reason
   * - die edge
     - 3 um
     - the core margin and the first rows
   * - SRAM
     - 2 um, and 6.5 um on its pin side (west)
     - the halo, and the hold-buffer strip along the pins
   * - partition, at the top
     - 6 um
     - the plain channels between partitions

The edge keep-out does not cover the port cells. They stand up to 8.2 um
deep in the channel, 11.6 um in the ingress and 24.5 um at the top, and a
cluster may stand among them, with its tie nets on the tracks that reach the
pins.

At the top the plain channel between the channel row and the ingress is
10.8 um wide, and the bands along the south edge and above the ingress lie
inside the keep-outs, so none of them takes a cluster. A centre can only
stand in the strip, west and east of the ingress, and many of the top's
cells lie more than 28 um from every place that it may take.

The reserve check measures from each cell's centre to the farthest spare of
its nearest cluster, with the spares where they stand in the final layout.
At the top it exempts a cell when no centre that the plan allows (the places
that the keep-outs leave, less the 3 um centre margin) lies within 28 um of
it, because no choice of clusters could serve such a cell. Every other cell
must lie within 33 um. The check's run on the final layouts of release 1.2
(``python3 scripts/check_targets.py --revision spares --only reserve``) gave
these figures:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells held to 33 um
     - Cells exempt
     - Worst distance
     - Spare flops, worst distance to a register
   * - channel
     - 25,956
     - 0
     - 31.08 um (``_24049_`` to cluster 1)
     - 33, 2.75 um
   * - ingress
     - 17,905
     - 0
     - 30.35 um (``u_table.g_id[123].u_gate.u_icg`` to cluster 0)
     - 33, 3.08 um
   * - top's own logic
     - 7,794
     - 1,919
     - 32.16 um (``rebuffer811`` to cluster 8)
     - 15, 19.44 um

The exempt cells at the top are nearly all buffers: the DFI outputs' port and
hold buffers along the south edge, the request link's input and hold buffers
above the ingress, and the repeaters in the middle of the plain channel
under it. A fix at one of them takes its spares from the nearest cluster and
is timed with the longer detour.

Two other counts of the top's distant cells are generated with the spare
map, and they measure other things than the check does. The planner's count
(Floorplan, Spare clusters) is of the cells beyond 28 um of every centre that
it chose. It is larger than the check's exempt count, because the planner
only tries centres on a grid (of 2.5 um at the top) and so misses the few
cells that only an allowed place off the grid brings within 28 um. The last
column of the reserve table (Size and mix) counts the cells beyond 33 um of
the farthest spare of every cluster. It is smaller than the exempt count,
because the spares reach some exempt cells all the same.

How far each cluster's spares spread is given in the spare map (Integration
notes, Release 1.2). Only the channel's dense cluster 0 spread further than
the 5 um allowed for, to 6.36 um, and the check above, which measures to the
spares, still finds every cell of the channel within 33 um.

Connection
~~~~~~~~~~

Every input of a spare is tied low through the tie cells of its cluster, and
every output is left unloaded. The stage sets spares and tie cells
``dont_touch`` once they are wired, and a later session that edits the
level must set them again, so that no repair sizes or removes them.
A spare flop has D, SE, SI and CLK tied low, so it is on no leaf of the clock
tree and on no scan chain, and the chains are those of release 1.1.

A fix that takes a flop into use cuts its CLK from the tie net and joins it
to a leaf net of the clock tree (a clock buffer's output) within reach, in
the clock domain that the new logic needs. The leaf must be ungated, or
behind a clock gate whose enable the new logic wants and includes the
domain's synchronized reset, as every gate's enable does (Scan and clock
gating). Many leaves in the partitions lie behind a clock gate, and a flop on
the leaf of an unrelated gate is clocked only when that gate is enabled, so
the nearest leaf is often the wrong one. The spare flop has no reset, so a
fix whose new state needs one adds it in logic from the synchronized reset,
which acts only on a clock edge. No script checks a fix against these
rules.

The fix joins the flop's SE to ``scan_en`` and puts the flop into a chain of
its own clock by cutting one chain link near it. The chain flops are
``SDFHx1`` with QN alone, so every flop inverts what it passes on, and a new
flop inverts every bit that passes it. The fix keeps the chain's count of
inversions as it was, with a spare inverter in the new link. The chain then
holds one flop more, which the chain tables of the Interface (Scan and test)
and the Integration notes (Scan) must give.

A fix may change V1 and the layers above it, M2 to M6 in a partition and M2
to M7 at the top, where the reserved M7 tracks stay free. The base layers
(diffusion, poly, implants, and the shapes inside the cells) stay. A pin is
freed by cutting the router's own wire at the pin, its M2 segment or the via
that it placed, and never a shape of the cell's own layout. This matters at
the spare flop, whose D, SE and SI have M2 shapes and V1 cuts inside the
cell, and whose SE is joined only by them.

Decap
~~~~~

The gaps left after the spares are filled with the PDK's ``DECAPx1`` to
``DECAPx10``. A rule check against the routed wires is then run with the
decap in place, every decap under a marker is taken out, and plain filler
closes the gaps that no decap fits and those where a decap was taken out.
Decap is a spacer cell and is not counted among the instances. The figures
below come from each level's report of the stage (``make spares``) and are
checked against its final layout by ``scripts/spare_map.py``.

.. include:: spare_map.rst
   :start-after: .. part: decap

Power recovery (release 1.3)
----------------------------

Release 1.3 lowers the standard cells' power of release 1.2 on the same
die, with the function, timing targets, floorplan and ECO reserve of release
1.2. All power figures here are estimates: they are taken at TT, from the
streaming workload's activity in a simulation without cell delays, and the
SRAMs' share rests on their Liberty views and the assumed figures in Power.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Sign-off's ``power_mw`` of a level is the Liberty power of its cells and
macros plus the assumed SRAM power, and a top adds its partitions' figures.
In release 1.2 the SRAMs' Liberty power is 2.505 mW for each
``fakeram7_64x28`` and 2.500 mW for each ``fakeram7_256x34``, so the standard
cells draw 3.55 mW in a channel, 4.83 mW in the ingress and 1.16 mW in the
top's own logic, 20.2 mW over the block. The full breakdown, on three
workloads, is in the run record Power breakdown.

.. list-table:: Release 1.2, streaming workload at 880 MHz, standard cells (mW)
   :header-rows: 1

   * - Level
     - Cells
     - Registers on a free-running clock
     - Registers behind a clock gate
     - Clock tree buffers
     - Other cells
   * - channel
     - 3.55
     - 1.42 (1,230 bits)
     - 0.56 (2,800 bits)
     - 0.97
     - 0.60
   * - ingress
     - 4.83
     - 1.52 (1,370 bits)
     - 0.60 (1,980 bits)
     - 1.63
     - 1.08
   * - top, own cells
     - 1.16
     - 0.05 (50 bits)
     - 0.24 (930 bits)
     - 0.32
     - 0.55

Registers and the clock tree draw four fifths of the cells' power in both
partitions. A register on a free-running clock draws about 1.1 uW at 880 MHz
even when its value never changes, against under 0.01 uW behind a gate whose
enable is seldom high. An ``ICGx1`` draws about 0.35 uW. Most of the free-running bits hold state that changes
in a few percent of the cycles:

* the ingress's done store (512 bits) and the ID and slot free maps (640
  bits), 1.22 mW, of which each bit changes in about 0.3% of the cycles;
* the channel's bank timing counters (448 bits and 64 ready flags), 0.57 mW,
  which run in 25% (precharge wait), 13% (activate), 6% (refresh) and 2%
  (column) of the cycles;
* the channel's refresh debts (64 bits), 0.07 mW, which change only when a
  refresh phase ends or a REFpb issues;
* the channel's dependency matrix (841 bits), 0.33 mW, whose one gate opens
  whenever a request arrives or retires (37% of the cycles), although a row
  changes only when its own entry is written and almost every row is empty.

Levers
~~~~~~

.. list-table::
   :header-rows: 1

   * - Lever
     - Estimate for a channel and the ingress
     - Used
   * - clock gates on the free-running registers above
     - about 0.5 mW a channel and 1.0 mW in the ingress, from each gate's
       measured duty and less the gates' own power
     - yes
   * - downsizing and Vt on paths with setup slack
     - under 0.1 mW: the cells other than registers and clock buffers draw
       0.60 mW in a channel, and leakage is under 1% at TT
     - no
   * - removing hold buffers
     - under 0.05 mW: most sit on scan links whose data seldom toggles in the
       functional mode
     - no
   * - smaller clock tree buffers
     - up to 0.15 mW of the buffers' internal power, but every change moves
       the insertion delay that the ingress matches to 8 ps
     - no
   * - gates on the channel's configuration copies and on the column spacing
     - about 0.1 mW each, but their enables would lie on the configuration
       inputs that bind the channel's setup at 880 MHz, or on the pick loop
     - no

Clock gating is the only lever that reaches a tenth of the cells' power. A
gate cannot be added to a routed tree by an ECO without the tree's balance
being lost, because a gate in front of a group of registers delays their
clock by about 30 ps against the 8 ps hold uncertainty. The channel and the
ingress are therefore implemented again from their RTL with the gates below,
and the top is implemented again with the new partition views.

Clock gates
~~~~~~~~~~~

Each gate is a ``sch_clock_gate`` whose test enable is ``scan_en`` and whose
enable includes the synchronized reset, as in Scan and clock gating. An
enable may be high in a cycle where the registers keep their value, never
low in one where they would change, so the registers behind a gate hold
exactly the values that they held in release 1.2. The change is the patch
``eco/power.patch``, applied to a copy of the refresh change's RTL.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Gates
     - Enable, besides the reset
   * - done store
     - ``done_bits``, in groups of 32 IDs
     - 16
     - a done event from any channel in the group, or any bit of the group
       set
   * - free maps (the two ID banks and the write-buffer slots)
     - ``free_bits``, in groups of 32 entries
     - 8, 8 and 4
     - a release in the group, or the group is the lowest that holds a free
       entry, where the next claim can fall
   * - bank state machine
     - each wait counter with its ready flag
     - 4 a bank
     - the counter is not zero, or a command that loads it (ACT for the
       column wait, ACT, PRE, PREab or REFpb for the activate wait, PRE,
       PREab or REFpb for the refresh wait, ACT, RD or WR for the precharge
       wait)
   * - refresh sequencer
     - each bank's refresh debt
     - 1 a bank
     - that bank's phase ends, or a REFpb to that bank issues
   * - queue
     - each entry's row of the dependency matrix, in place of one gate for
       the whole matrix
     - 1 an entry
     - the entry is written, or an entry that the row holds retires

When the enable is low the next value equals the present one in each case:
an empty group of the done store receives no event and has nothing to serve;
a free-map group that is not the lowest with a free entry cannot hold the
first free entry, which is the only one that a claim takes; a wait counter
at zero with no loading command stays at zero, and its ready flag is already
set; a debt changes only at its bank's phase end or REFpb; and a row of
dependencies is cleared only in the columns of retiring entries, so a row
that holds none of them keeps its value. The enables
read registers and the row pick of the cycle, which the counters' own next
values already read, and none reads the column pick loop.

Implementation
~~~~~~~~~~~~~~

Release 1.3 is a new netlist of the two partitions, not a round of the 880
MHz revision, so the revision's limit of 3% of the instances does not apply
to it. The channel and the ingress go through the same flow as release 1.0,
with the same floorplan scripts, release 1.2's outline and every signal pin
where release 1.2 has it, so that the macro places, the pins and their order
and the power grid are unchanged, then through the 880 MHz
round of Margins for 880 MHz and the reserve stage with the plan of release
1.2 (``eco/reserve.toml``). The top is then implemented from its RTL, which
does not change, against the new partition views, followed by its own round
and reserve stage. The round keeps its targets of 15 ps of setup and hold but
not the revision's limit of 3% of the instances. The clock trees are built
with the frozen design's options. Each netlist is proved equivalent to the patched RTL. The
ingress's insertion delay is matched to the new channel's, and the clock
balance is measured again.

A new netlist of the 880 MHz die would normally be implemented at its own
clock. Release 1.3 was instead laid out with the frozen design's scripts and
settings, whose repair aims at the revision's period with the margins above
while sign-off of each stage reads the 850 MHz constraints, and then brought
to the revision's constraints by a round without the change limit. This was
done so that the clock gates would be the only change against release 1.2,
with the same floorplan, pins, reserve plan and repair targets, and so that
the power saved could be charged to the gates alone. The cost is the slack
that each level holds above the round's target. The flow repairs a path
only until it meets its margin, and the round only until 15 ps, so a path
that release 1.2's layout had sized above its bar is left in RVT when it
already meets. The ingress ended at +32.9 ps of setup at 880 MHz, 9.4 ps
below release 1.2's +42.3 ps (run record Power recovery with clock gates).
The channel's and the top's setup rose (+15.1 to +17.3 ps and +62.7 to
+82.9 ps), and hold moved by less than 2 ps at every level.

The netlists are proved only against the patched RTL, and a proof of the
patched RTL against the released one fails on states that no run reaches
(a counter at zero with its ready flag clear). Each changed unit is
therefore run in lockstep with its released form on random legal inputs,
with resets at random times, and every output and every gated register is
compared in every cycle (``make power-lockstep``).

Watermark limit (release 1.4)
-----------------------------

Release 1.4 is a metal-only change of the 1.3 die. The channels apply
min(``WM_HIGH``, 29) and min(``WM_LOW``, 28) in place of bits 4 to 0 of each
watermark, and ``ID`` reads 0x5343_4802, so that firmware can tell this die
from the earlier ones. The rule, the cycle from which a written watermark
applies and the settings that stay unsupported are in the Interface
(Registers) and the Scheduling rules (Write batching). Every other rule,
register and port is that of release 1.3.

Where the limit is applied
~~~~~~~~~~~~~~~~~~~~~~~~~~

The limit is applied in the top, on the drive of ``cfg_wm_high`` and
``cfg_wm_low`` from the register block to the four channels, and the
registers keep the six bits that were written for the read-back and for
their own next value. With x the register value and s its bit 5, the applied
high watermark min(x, 29) is

* bit 5 is 0, and bits 4, 3 and 2 are x4, x3 and x2, each or-ed with s,
* bit 1 is x1 and not s and not (x4 and x3 and x2),
* bit 0 is x0 or s or (x4 and x3 and x2 and x1).

The applied low watermark min(y, 28) has the same bits 5 to 2, and bits 1
and 0 are y1 and y0, each and-ed with not s and not (y4 and y3 and y2). The
channel's input register then takes the applied value, so the channel, its
layout and its views are those of release 1.3, and a write takes effect in
the same cycle as before.

The top carries the limit for three reasons. ``ID`` lies in the top, so the
top changes in any case, and a limit in the channel would change a second
level whose layout is placed four times. The drive of the watermarks is a
``cfg_clk`` to ``clk`` path through a buffered wire to the far channels.
Its least slack in release 1.3 is +196.5 ps at sign-off, at
``u_channel3/cfg_wm_low[0]``, against +82.9 ps for the top's worst path,
and two levels of gates fit in the difference. The standard spare cluster 9
at (38.4, 115.5) stands 9.7 to 18.2 um from the watermark registers, within
the reach of every spare kind (ECO reserve), and holds enough gates for both
limits once each function may take more than one kind of cell.

Metal-only implementation
~~~~~~~~~~~~~~~~~~~~~~~~~

The change is made as an ECO on release 1.3's routed top (``eco/metal.tcl``,
with the gates in ``eco/metal_fix.tcl``, ``make metal``). No cell is added,
removed, moved or resized and no fill changes, so every base layer stays
that of release 1.3, and only the nets that change are routed again. The fix
needs no flop, so the clock tree and the scan chains are untouched.

Each gate of the fix is a free spare of the reserve, found by query in the
nearest cluster that is in reach of every net that the gate joins: its input
nets and the loads that it takes over. A spare is in reach of a net when one
of the net's pins lies within the reserve's reach of 33 um, because a spare
taps a net at its nearest point and the reach bounds that detour (ECO
reserve). The inputs that the gate uses are cut from its cluster's tie net
and joined to the functional nets, and its other inputs stay tied low. A
function may take any kind that gives it in that way, so that the fix fits
a standard cluster:

.. list-table::
   :header-rows: 1

   * - Function
     - Spare kinds, in the order tried
   * - NAND2
     - NAND2, OAI22, OAI21, AOI22 and AOI21 with their other inputs low
   * - NOR2
     - NOR2, and AOI21 and AOI22 with an input on both pins of an AND
   * - a and b, or c and d
     - AO22, OA21 (where a is c), AO32
   * - a and b and c, or d
     - AO32 with d on both B pins
   * - OR2
     - AO22 and AO32 with each input on every pin of its AND
   * - a constant 0
     - the cluster's tie net

The channels' watermark pins are driven through buffer trees that also feed
the read-back mux and the registers' own next values. Each channel branch is
therefore cut below the last net of its tree that feeds other logic, and the
buffers in front of the cut keep the raw value for that logic. Bits 1 and 0
drive the longest trees and end on an x2 cell two levels from the registers.
Bits 4 to 2 take one gate, and bit 5 joins the tie net. ``ID`` is changed on
read-data bits 0 and 1 at the inputs of their registers, by a decode of
``read_address`` that is 0 in cluster 3 beside the read-data registers: bit 0
is cleared and bit 1 set when the read is of offset 0.

The RTL change is ``eco/metal.patch`` on a copy of release 1.3's sources, and
the testbench of release 1.4 is the locked testbench with
``eco/metal_bench.patch``. The ECO netlist is proved equal to the patched RTL.
The limit is verified at the top's ports by a testbench test that writes
both watermarks at every value from 24 to 63, reads each back, writes
another register between, checks the turns and the cycle from which a value
applies, and reads ``ID`` (Design review, Watermark limit). The stage's gate
map, the spares left and the mask layers that change are in the spare map
of release 1.4 and the run record Metal-only ECO of release 1.4.

Verification
------------

The reference model (``model/sch_model.py``) states the scheduling rules in
Python. It holds the address hash, a cycle-level model of one channel under
every rule, and a checker that reports every violation in a command trace.
It runs the streaming workload and shows that both the throughput target and
the hit latency are reachable under the rules.

Two protocol models check the parts of the design where requests meet. The
link model holds the request, credit, allocation and completion messages with
same-address order, the link reset, the credit reservations and the two ID
banks. The pick model follows the channel's pick pipeline cycle by cycle at
the smallest size at which requests collide (two bank groups, two banks and
three queue entries), with bank ownership, refresh forcing and write-batch
turns. Both check ownership, data, order and deadlock. ``make model`` runs
them outside CI.

From release 1.5 a payload model checks the channel's payload path alone:
three queue entries on two banks, the channel input register, the two
waiting writes, the registered pick and the holding registers, with every
legal choice of column pick in every cycle. Each payload word names the
request that wrote it, so a stale word is caught. The pick model follows the
same payload path, but a run of it carries two requests, so two writes never
wait, and neither request can be a row hit when it enters, so no read finds
its own slot's write waiting. ``make model-fixes`` runs the reference
model, the pick model and the payload model of release 1.5, and shows that
the payload model fails with its own message when the hold or the read of a
waiting write is taken out.

The self-checking testbench of ``sch_top`` is written from the Interface and
the Scheduling rules. Every run has a GDDR6 protocol checker on all four DFI
ports, which checks each timing in cycles against the registers in force and
in nanoseconds against the device limits, and which no reset of the design
clears. Every run also has a scoreboard of completions and a model of the
data path that checks each allocation, sideband and slot release. Each test
is selected by ``+test=NAME``, and ``+then=NAME,NAME`` runs further tests
after the first, each from both resets, because sign-off takes at most twelve
runs.

.. list-table::
   :header-rows: 1

   * - Test
     - Contents
   * - ``stream_workload``
     - Reads of 3,400 consecutive lines from a random line address with
       bits 9 to 0 at 0, so all four channels stream, and after the first
       128 a write of the line 128 behind for half of them (1,636 writes). Every register is at its
       default, refresh is enabled, a request is sent in every cycle in which
       a credit is held and ``cpl_ready`` is always high. The window runs
       from the 600th accepted request to the last one sent and must be at
       least 2,000 cycles long with a REFpb on every channel. Prints
       ``FIGURE columns_per_32_cycles``, the least channel's RD and WR
       commands in the window per 32 cycles, which must be at least 27.0.
       Its activity gives the power.
   * - ``hit_latency``
     - Row hits in an idle channel. Prints ``FIGURE hit_latency_cycles``.
   * - ``registers``
     - Every register's default, write and read back, read-only and unmapped
       addresses, byte strobes, ``PERF_CLEAR`` and the counters against the
       commands seen.
   * - ``clk_reset``
     - ``rst_n`` alone in mid-traffic, and a request in the first cycle that
       a credit allows. PREab must come first.
   * - ``cfg_reset``
     - ``cfg_rst_n`` alone in mid-traffic, an AXI4-Lite access in the first
       cycle after it, and the protocol checker at 850 and 880 MHz.
   * - ``min_resets``
     - Both resets at their minimum lengths, alone and together, released
       in each phase of a ``cfg_clk`` period, from a start state of zeros and
       from random start states (seeds 7 and 11).
   * - ``reset_paths``
     - Each reset alone and both, at their minimum lengths, in every
       ``clk`` cycle of a register write into the ``clk`` domain and of a
       counter read out of it, and an access on every port in the first
       cycle after each reset.
   * - ``ownership``
     - An older row miss behind a younger hit, a refresh forced mid-request
       and a batch turn mid-request, checking every burst's sideband. In
       release 1.1 it ends with idle channels on which every phase end shows
       as a REFpb, with refresh off for two intervals, a ``T_REFI`` write
       mid-interval, ``cfg_rst_n`` alone and a lowered ``REF_POSTPONE``
       (``refresh_phases`` runs this part alone).
   * - ``id_exhaust``
     - ``cpl_ready`` held low until the 512 IDs are used, then released,
       all four channels completing together, and a latency over 5,000
       cycles in ``LATENCY_MAX``.
   * - ``ordering``
     - Same-line reads after writes and writes after reads, and an enqueue
       and a first burst on one channel in the same cycle.
   * - ``fairness``
     - ``cpl_ready`` high every second cycle under sustained traffic, against
       the 1,100-cycle bound, a steady write stream with one read queued,
       which must start before ``BATCH_MAX`` + 50 WR commands have issued,
       and the read turn of a write phase (``read_turn``, which can also run
       alone).
   * - ``random_mix``
     - Random requests with ``cpl_ready`` stalled at random, and counter reads
       during the traffic.
   * - ``refresh_postpone``
     - ``REF_POSTPONE`` lowered below the owed counts of banks held open, by
       a write 10 to 70 cycles ahead of a phase end and by ``cfg_rst_n`` alone
       from 12 and 15. Every refresh must be paid.
   * - ``startup_refresh``
     - ``rst_n`` at eleven sets of spacings, at ``T_REFI`` from 32 times the
       longest spacing S. Each bank's startup REFpb must come by its first
       phase end and within ``T_RP`` + (2b + 1) x S of the PREab.
   * - ``owner_turn``
     - Owners of each direction at a turn, at every ``T_CCDL``, with a stream
       of the new direction behind them. No first burst of the new direction
       while the other direction owns a bank.
   * - ``idle_channel_hit``
     - A row hit to an idle channel while another channel's queue and the
       input buffer are full. Five cycles every time.
   * - ``line_successor``, ``input_register_wait``
     - A request of the other direction between two requests to one line, 1
       to 10 cycles apart, and a request in the channel input register around
       the last burst of the phase's only waiting request, in both phases. No
       turn that the Write batching rules do not allow.
   * - ``starved_mark``
     - A request of the other direction arriving behind a same-line request
       in each cycle from 1 before to 16 after the owner's last burst. No
       first burst to the starved bank after that burst.
   * - ``hit_followers``
     - Trains of 2 to 8 row hits to an idle channel, in consecutive cycles
       and to other bank groups. The first starts in cycle 5 whatever
       follows it, and the second of a pair in its own cycle 5, reading the
       payload from the write that its read overtook.
   * - ``forced_owner``
     - One bank in each bank group of every channel kept busy with row hits
       at ``T_REFI`` 192 and ``T_CCDL`` 7, so that banks are forced while
       their owners have bursts left, at least 16 times. The DRAM checker's
       rule on forced owners must hold.
   * - ``refresh_floor``
     - Five settings with the row timings up to their maxima and ``T_REFI``
       at the floor of the supported range, where one forced bank's sequence
       sets it (506, 506, 277, 301 and 422 cycles, ``REF_POSTPONE`` 8, 1, 8,
       8 and 2). Each starts from ``rst_n`` with reads to bank 15 and then
       keeps every bank queued with misses and hits for eight intervals.
       Every request must complete, every refresh rule must hold and each
       setting must give at least 16 forced REFpbs to banks with waiting
       requests. With ``+refi=192`` the test must fail.

Every run is repeated on the synthesized and the final netlists from random
start states. A short four-state simulation checks that no control output is
unknown once reset has acted, a shift simulation passes a pattern through
every scan chain, and the flat timing of each level checks the paths across
partition boundaries. In release 1.1 the testbench's refresh model follows
each bank's phase (Scheduling rules, Refresh), and the DRAM checker fails a
REFpb to a bank that owes none, a bank more than ``REF_POSTPONE`` behind its
phase, and a REFpb to a bank with a waiting request that its phase has not
forced. In release 1.5 it follows the owed counts without a cap and fails an
ACT or REFpb that passes a held forced bank out of the order of Refresh, and a
column command to another bank while a forced bank's owner has bursts left,
from the third cycle in which the checker's count shows that bank forced and
owned. Below the supported ``T_REFI`` (Interface, Registers) it stops its
refresh checks until the next ``rst_n``. Every run fails a first burst of one direction while the other owns a
bank. Sign-off is ``signoff run`` on
``signoff/sch_channel.toml``, ``signoff/sch_ingress.toml`` and
``signoff/sch_top.toml``, and the design is signed off when each level passes
together with those checks.
