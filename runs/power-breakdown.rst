Power breakdown of release 1.2
==============================

Release 1.3 recovers standard-cell power, so release 1.2's power was first
split by kind of cell, by unit and by register group (``make
power-breakdown power-workloads``, ``scripts/power_breakdown.py``). The
streaming figures come from the sign-off runs ``sch_channel_spares``,
``sch_ingress_spares`` and ``sch_top_spares`` of the working tree, whose
layouts are byte for byte those of the release build of ``c977daf``
(Repeatability of the reserve stage, below), and whose ``power_mw`` equals
the release's. The idle and mixed figures come from sign-off's power check
alone on the same databases. Every figure is an estimate: TT, activity from
a simulation without cell delays (so no glitch power), SRAMs at their
Liberty power plus the assumed figure of the Power section.

How sign-off's figure is made
-----------------------------

``power_mw`` is the sum of the instance table of sign-off's power check plus
the assumed SRAM power. The channel's 7.2548 mW is 6.0548 mW of instances,
among them the SRAM's Liberty power of 2.5045 mW, plus the assumed 1.2 mW.
The ingress's 14.8302 mW holds 5.0008 mW of SRAM Liberty power and 5.0 mW
assumed. A top adds its partitions' figures from their own runs to the
1.1554 mW of its own cells. The standard cells therefore draw 3.55 mW in a
channel, 4.83 mW in the ingress and 1.16 mW in the top, 20.2 mW in all.

By kind, streaming workload
---------------------------

The register clock-pin share is the internal power that is left when an own
timing session on the same database, parasitics and activity sets every
register's data, scan and output pins still, and the rest of a register's
power is listed as registers. The script reproduces sign-off's power of
every register to 1e-4 mW before it does so.

.. list-table:: mW
   :header-rows: 1

   * - Kind
     - Channel
     - Ingress
     - Top, own cells
   * - clock trunk buffers
     - 0.255
     - 0.868
     - 0.248
   * - clock leaf buffers
     - 0.713
     - 0.778
     - 0.162
   * - clock gates
     - 0.024
     - 0.183
     - 0.017
   * - register clock pins
     - 1.795
     - 1.656
     - 0.261
   * - registers, data
     - 0.184
     - 0.462
     - 0.030
   * - combinational
     - 0.337
     - 0.406
     - 0.035
   * - hold buffers
     - 0.026
     - 0.091
     - 0.051
   * - other buffers
     - 0.217
     - 0.387
     - 0.352
   * - SRAMs, Liberty
     - 2.505
     - 5.001
     -
   * - SRAMs, assumed
     - 1.200
     - 5.000
     -
   * - leakage, within the rows above
     - 0.144
     - 0.265
     - 0.024
   * - ``power_mw``
     - 7.255
     - 14.830
     - 45.005 with the partitions

The clock network, register clock pins included, draws 2.79 mW of the
channel's 3.55 mW of cells and 3.48 mW of the ingress's 4.83 mW.
Combinational logic draws under a tenth.

Three workloads
---------------

The idle run is the bench's ``hit_latency`` test alone, which sends single
requests with at least 40 cycles between them while refresh stays enabled
(about four requests in 1,610 cycles on channel 0). No test leaves the
channels wholly idle. The mixed run is the bench's ``random_mix`` run (1,600
random requests, 45% writes, with back-pressure). The top's figures on idle
and mixed add its own cells to four channels and the ingress on the same
workload, since sign-off's top reads the partitions' streaming runs, and the
channel figure is that of channel 0 taken four times.

.. list-table:: mW
   :header-rows: 1

   * - Level
     - Streaming
     - Idle, refresh on
     - Mixed
   * - channel
     - 7.255
     - 6.060
     - 7.014
   * - ingress
     - 14.830
     - 13.139
     - 14.205
   * - top, own cells
     - 1.155
     - 0.475
     - 1.075
   * - whole block
     - 45.005
     - 37.85
     - 43.34

An idle channel still draws 2.16 mW in its clock network, against 2.79 mW
streaming, because most of its registers are clocked every cycle.

Channel by unit, and the register groups
----------------------------------------

Combinational cells are counted with the unit of the registers that they
feed. Leaving out the SRAM (2.52 mW with its address logic), the queue draws
0.87 mW, the output stage 0.21 mW, the timing counters 0.18 mW, the refresh
sequencer 0.16 mW, the partition's own input registers 0.14 mW and each bank
machine 0.042 to 0.044 mW.

.. list-table:: Largest register groups, streaming (mW)
   :header-rows: 1

   * - Group
     - Bits
     - Clock
     - Power
     - Output toggles a cycle
   * - ingress ``u_done.done_bits``
     - 512
     - free
     - 0.546
     - 0.0032
   * - ingress ``u_table`` ID free maps
     - 512
     - free
     - 0.541
     - 0.0034
   * - ingress ``u_slots.u_free.free_bits``
     - 128
     - free
     - 0.133
     - 0.0044
   * - channel ``u_queue.entry_dep``
     - 841
     - gated
     - 0.328
     - 0.0000
   * - channel bank wait counters and flags
     - 512
     - free
     - 0.572
     - 0.007 to 0.065
   * - channel ``u_refresh.owed_count``
     - 64
     - free
     - 0.066
     - 0.0011
   * - channel ``u_timing`` spacing counters
     - 96
     - free
     - 0.112
     - 0.05 to 0.07

The dependency matrix sits behind one gate, which passes the clock in 37% of
the streaming cycles (22% mixed, 1.6% idle), although its outputs never
toggle. The levers that these figures give, and the choice made from them,
are in the Specification (Power recovery).

Repeatability of the reserve stage
----------------------------------

``make spares-repeat`` ran the reserve stage of release 1.2 again at its
pinned 4 threads, from release 1.1's routed databases and the released
plan, into a folder of its own. Every level's DEF came out byte for byte as
the first::

  PASS spares-repeat sch_ingress: final.def a53c9073fde536ae at 4 threads, both runs
  PASS spares-repeat sch_top: final.def 298d40f099003ba1 at 4 threads, both runs
  PASS spares-repeat sch_channel: final.def 78bb862b176ff4cc at 4 threads, both runs

The same three hashes are those of the release build of ``c977daf``.
