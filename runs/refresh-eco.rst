Staggered refresh
=================

In release 1.0 one interval counter raised the refresh count of all 16 banks
of a channel at the same edge, so every bank fell due together and the
forced REFpbs of a whole channel came back to back at each interval end.
Release 1.1 gives each bank a phase of its own, one sixteenth of ``T_REFI``
apart (Scheduling rules, Refresh). The change was made as a functional ECO
on the routed channel of the 880 MHz revision, ``make refresh``. The frozen
RTL, testbench and scripts of 1.0 are unchanged, and the change is
``eco/refresh.patch``, which make applies to a copy of the sources in
``build/refresh/source/``.

RTL
---

The interval counter (12 flops) of ``sch_chan_refresh`` is replaced by a
phase counter. With ``T_REFI`` = 16q + r, phase k lasts q cycles, or q + 1
where a four-bit sum that starts at 15 and grows by r each phase carries,
which ends phase k in cycle ceil((k + 1) x ``T_REFI`` / 16) as the rules
state. The phase end is registered a cycle ahead, so that ``forcing``, which
feeds the queue's ``urgent`` register, is no deeper than the old interval
end. A first version that compared a 13-bit running total every cycle was
253 ps short at 880 MHz on the routed channel, with its adder, subtractor
and comparator in one cycle, and was rewritten before the change was taken
further. After the review below the first interval after ``rst_n`` starts
``T_RP`` after the startup's PREab, which takes ``T_RP`` into the unit. The
change adds 40 flops and removes 12.

Review
------

A reviewer who had no part in the change worked it through from the
requirements, the specification and the change alone, and found five faults
(T1 to T5 in the Design review). The serious one: after ``rst_n`` every bank
owes ``REF_POSTPONE``, and with the phases started at the reset bank 0's
phase ended in cycle 101, before the startup could refresh it, so its new
refresh was lost. The first interval now waits for the startup. The smallest
supported ``T_REFI`` is now derived from the REFpb spacing (192 cycles with
the defaults), and the rules give the cycle in which each register change
reaches the forced banks.

Checks
------

The testbench's refresh checks were rewritten from the rules by an author
other than the RTL's. The DRAM checker of each channel counts every bank's
owed refreshes on its own phase from the commands on the DFI port, and fails
an ACT or first burst to a forced bank, another row command ahead of an
allowed forced REFpb, a REFpb to a bank that owes none, a bank more than
``REF_POSTPONE`` behind its phase, and a REFpb to a bank with a waiting
request that its phase has not forced. ``ownership`` now ends on idle
channels, where every phase end shows as a REFpb, with refresh off for two
intervals, a ``T_REFI`` write mid-interval, ``cfg_rst_n`` alone and a lowered
``REF_POSTPONE``. Seven wrong refresh rules, kept in
``tests/cases/refresh_phases/``, each fail the bench (``make
refresh-cases``):

.. code-block:: text

   PASS case phase_dropped: ERROR dfi2 cycle 2601: first burst to bank 7, which its phase has forced (8 owed, REF_POSTPONE 8)
   PASS case phase_order: ERROR dfi1 cycle 481: REFpb to bank 13, which has waiting requests and is not forced by its phase (7 owed, REF_POSTPONE 8)
   PASS case count_while_disabled: ERROR dfi1 cycle 24163: REFpb to bank 0, which owes no refresh by its phase
   PASS case due_together: ERROR dfi1 cycle 656: REFpb to bank 4, which owes no refresh by its phase
   PASS case phases_reset_by_cfg: ERROR dfi2 cycle 7292: ACT to bank 10 while the forced REFpb of bank 10 has been allowed since cycle 7288
   PASS case release_1_0: ERROR dfi1 cycle 1331: first burst to bank 10, which its phase has forced (8 owed, REF_POSTPONE 8)
   PASS case refi_at_once: ERROR dfi0 cycle 8485: REFpb to bank 7, which has waiting requests and is not forced by its phase (7 owed, REF_POSTPONE 8)

The reference model counts the phases as the rules do, and its selftest
gained seven cases, each seen to fail on a wrong copy of the model. The
pick-pipeline model raises one bank's count at a time in bank order, and its
run grew from 613,904 to 2,731,622 states, about 3.5 minutes (``make
model-refresh``). It covers one interval of four phases and no register
writes.

Throughput
----------

The streaming workload gives 28.40 column commands in 32 cycles on the least
channel, against 28.15 in release 1.0. The same workload with refresh off,
in a scratch copy of the bench that clears ``CTRL.refresh_enable`` after
power-up, gives 28.87, which bounds what refresh can cost. Over the
workload's 4,903 cycles each channel issues about 48 REFpbs, so release 1.0
lost 110 column slots, 2.3 a REFpb, when all banks fell due together and
their forced REFpbs held the row slot, and release 1.1 loses 72, 1.5 a
REFpb, mostly the ACT and ``T_RCD`` that a refreshed bank's next request
waits for. The change's goal of 28.4 is this run's own figure, 28.87 less
the 1.5 slots a REFpb measured here for each of 48 REFpbs over the window.
It is a regression bound at the measured figure of this run, which a later
change that costs throughput will fail, and not a prediction of what
staggered refresh must give.

Layout
------

``eco/refresh.tcl`` reads the revision's routed channel and has it take on
the new netlist. ``eco/carry_scan.py`` first carries the routed scan chains
into the netlist synthesized from the patched RTL, so that only the changed
logic and its chain links differ. The new flops take the place of the
removed ones in chain 0, which grows from 1,000 to 1,028 flops. The layout
tool pairs the registers by name and keeps every cell and wire that still
carries a signal of the new netlist. The 244 cells that drive clock nets are
locked while the changed cells are placed legally next to their pins, and
only the changed nets are routed. The new flops sit on leaves of the tree:
33 on ``clknet_leaf_13_clk`` and the rest on four neighbouring leaves.

The unsized new logic was 253 ps short. One round of the revision's repair
(sizes, threshold swaps and buffers, with flops, clock gates and clock nets
held) brought setup to the 15 ps target on all but the revision's own worst
paths. The general hold repair, asked for 15 ps, padded 288 scan links that
its quicker extraction read a few ps under the target, so hold is padded by
the stage itself, one buffer at each pin that the full extraction finds
short: one pin.

.. list-table:: The routed channel, 880 MHz, flow extraction (ps)
   :header-rows: 1

   * - Figure
     - Start
     - After the netlist change
     - End
   * - Setup at SS
     - +11.3
     - -253.2 (TNS -6,814)
     - +12.2
   * - Hold at FF
     - +16.6
     - +6.6
     - +15.6

.. list-table:: What the change touched, fill and taps left out
   :header-rows: 1

   * - Figure
     - Count
   * - instances at the start
     - 25,625
   * - added
     - 483
   * - removed
     - 151
   * - resized
     - 109
   * - share of the start's instances
     - 2.90%
   * - unchanged instances moved by legalization
     - 120
   * - nets rerouted
     - 1,178
   * - router violations, antenna violations
     - 0, 0

The routed netlist is proved equal to the patched RTL (``make
equiv-refresh-sch_channel``), and the sign-off check equiv compares it with
the patched RTL's synthesis. The ingress is unchanged, so its 880 MHz
sign-off stands. The top's own netlist, placement and wires are the
revision's, and its frozen check holds them to the frozen design.

Power and drop
--------------

Both are sign-off's, on the streaming workload at 880 MHz, at TT.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``sch_channel_880``)
     - Release 1.1 (``sch_channel_refresh``)
   * - channel power
     - 7.204 mW
     - 7.254 mW
   * - worst static drop (VSS)
     - 1.32%
     - 1.32%

The new workload issues more column commands in the same time, which is most
of the 0.7% more power.

Mutants
-------

The draw of the patched RTL caught 27 of 30 and 18 of 20 control mutants.
Its five survivors are the mutations of the release 1.0 draw with the
numbers one higher (15, 20, 22, 102 and 106 for 14, 19, 21, 102 and 105),
none in the refresh unit, and the arguments in the record Mutant survivors
stand for them.
