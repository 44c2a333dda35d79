Design review
=============

Each row is a fault found by working a concrete case through the plan, with
the fix now in the design and the run that covers it. R1 to R17 were found in
the plan, S1 to S6 in the queue and pipeline rules that followed from it, T1
to T5 in the staggered refresh of release 1.1, E1 to E7 in the ECO reserve
of release 1.2, P1 to P8 in the clock gates of release 1.3, W1 to W7 in
the watermark limit of release 1.4, and F1 to F12 in the mended rules of
release 1.5. A serious finding needs its covering run to pass before the
design is called done. Testbench tests are named by their ``+test`` argument,
or by ``+then`` where a run takes a second test after both resets, and the two
protocol models run with ``make model``.

Plan
----

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Read A to bank 5 has issued burst 0 and filled the bank's holding
       register. Before its burst 3, a batch turn, a PRE for an older row miss
       or a forced REFpb lets request B start on bank 5, and A's later bursts
       leave with B's tag and slot.
     - serious
     - A request owns its bank from burst 0 to burst 3. No other column
       command, PRE, PREab or REFpb goes to an owned bank, and the refresh
       lead time allows for the owner's last bursts.
     - pick model, ``ownership``
   * - R2
     - Queue valid bits behind a clock gate enabled only by enqueue or retire
       see no edge during ``rst_n`` and keep their power-up values, so stale
       entries issue after reset. The registers behave alike under
       ``cfg_rst_n``.
     - serious
     - Every clock gate's enable includes its domain's synchronized reset. A
       register that cannot take that stays ungated.
     - four-state reset simulation, gate-level runs from random starts,
       ``clk_reset``, ``cfg_reset``, ``min_resets`` (also from two random
       start states), ``reset_paths`` (each reset at every cycle of a
       register write into the ``clk`` domain and of a counter read out of
       it, and an AXI4-Lite write and read in the first cycle that the port
       takes them after each reset)
   * - R3
     - A write given slot 17 carries 17 on its WR sideband, but nothing told
       the data path to fill slot 17. The completion also freed the slot
       while its last burst's data were still to be read.
     - serious
     - The allocation link announces tag and slot two cycles after the write
       was valid, the data path fills the slot within four cycles, and a slot
       is reused no earlier than 16 cycles after the sideband of its last WR.
     - data-path model in every run, ``ordering``
   * - R4
     - The sender holds three credits when ``rst_n`` is asserted alone.
       Requests sent while the reset is synchronized are wiped, and at release
       the block grants its full count again, so eleven requests can arrive
       for eight entries.
     - serious
     - Both ends of the link are reset by ``rst_n``. The sender restarts at
       zero credits, the first credit comes between edges 3 and 6 of the
       release, and transfers during synchronization are void.
     - link model with the link reset, ``clk_reset`` (a request in the first
       cycle that a credit allows), ``reset_paths`` (the same after ``rst_n``
       alone and after both resets, and a request beside the first register
       access after ``cfg_rst_n`` alone)
   * - R5
     - Bank 5 is open and bank 3 owes seven refreshes when ``rst_n`` is
       asserted alone. After release the channel takes every bank as closed,
       sends an ACT to the open bank 5 and lets bank 3 postpone a whole limit
       again.
     - serious
     - After ``rst_n`` the channel waits 128 cycles, issues PREab and waits
       ``T_RP`` before any ACT or REFpb. Every bank starts owing
       ``REF_POSTPONE`` refreshes.
     - ``clk_reset``, with a protocol checker whose DRAM state survives the
       reset
   * - R6
     - All 512 IDs are in use while ``cpl_ready`` is low. The first
       completion frees an even ID and a credit is granted. When the request
       arrives the completion logic is reading another even ID and the odd
       bank has no free ID, so the request gets none.
     - serious
     - When the bank that is not being read has no free ID, the accept takes
       the other bank and the completion read waits a cycle.
     - link model at two IDs a bank, ``id_exhaust``
   * - R7
     - Four channels finish in one cycle while ``cpl_ready`` is low, and
       nothing holds their completions.
     - moderate
     - A done map of 512 bits indexed by source takes four events a cycle
       and cannot overflow.
     - ``id_exhaust`` (IDs used up, four channels completing together)
   * - R8
     - The payload read of a first burst had no pipeline stage and could
       meet an enqueue write on the SRAM's one port.
     - moderate
     - The sideband trails its command by two cycles, with the SRAM read from
       the registered pick. The port conflict is settled by S1, which
       replaced the planned one-entry write buffer. Release 1.5 gives the
       read priority, with two waiting writes (F8).
     - ``ordering`` (an enqueue and a first burst on one channel in one cycle)
   * - R9
     - Counted from port to port, the first pipeline gave a hit latency of 7
       cycles, and an input buffer without a bypass gave 8, against a limit
       of 7.
     - moderate
     - Hash and launch share a stage, the input buffer is bypassed when
       empty, and the latency is counted at the ports (5 cycles).
     - ``hit_latency``
   * - R10
     - One 880 MHz margin was planned for every path, but ``cfg_clk`` paths
       lose 80 ps and AXI4-Lite ports 48 ps at 880 MHz, against 40 ps for
       ``clk`` paths.
     - moderate
     - Margins by clock and interface in the flow's repair target.
     - sign-off's timing checks at 1136.36 ps on the frozen databases, before
       any change, and the whole sign-off of the 880 MHz revision (run record
       880 MHz revision, ECO round 1)
   * - R11
     - A ``T_REFI`` default that is legal at 880 MHz runs 3.5% long at
       850 MHz after ``cfg_rst_n``.
     - moderate
     - Minimum times are rounded up at 880 MHz and maximum times rounded down
       at 850 MHz.
     - ``cfg_reset``, with the protocol checker at 850 and 880 MHz
   * - R12
     - A 12-bit arrival stamp records a latency of 5,000 cycles as 904.
     - moderate
     - A 14-bit stamp. The channel is kept outside the table word, which
       stays 34 bits, and the stamp's range is stated in the Interface.
     - ``id_exhaust`` (a latency over 5,000 cycles in ``LATENCY_MAX``)
   * - R13
     - The ports of the ``cfg_clk`` scan chains were timed on ``clk``.
     - moderate
     - Those ports are constrained on ``cfg_clk`` in the shift mode.
     - shift-mode timing in the top's sign-off run, not run yet
   * - R14
     - Credits were granted without regard to free write-buffer slots. Six
       credits with two free slots let six writes arrive, four of them
       without a slot.
     - moderate
     - Each outstanding credit reserves a slot until its request arrives,
       and a read releases it.
     - link model, ``ordering``
   * - R15
     - The four bursts of one request are spaced by ``T_CCDL``, so one bank
       group alone fills only every second column slot.
     - moderate
     - The hash puts consecutive lines of a channel in different bank groups.
     - ``stream_workload`` (27 column commands in 32 cycles)
   * - R16
     - The skew allowed between the ``clk`` and ``cfg_clk`` ports was not
       stated.
     - moderate
     - The Integration notes allow 30 ps, and the constraints model it as
       uncertainty between the two clocks.
     - the top's sign-off timing run
   * - R17
     - The floorplan claimed equal bus lengths and M7 straps of 0.096 um. The
       outer buses run about 100 um and the inner about 12 um, and the gap
       between reserved M7 tracks holds only single-track wires.
     - moderate
     - The wording is corrected. The M7 straps are single-track wires of
       32 nm on the free tracks.
     - DRC and routing checks in the top's sign-off run, and the reserved-track
       checks of the floorplan check and the target check (``make
       check-targets``)

Queue and pipeline rules
------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Two first-burst reads in consecutive cycles, while an enqueue arrives
       every cycle, overflow the one-entry payload write buffer and lose a
       payload.
     - serious
     - No buffer. The enqueue write has priority on the payload SRAM, and no
       first burst is picked in a cycle in which the channel input register
       holds a request, so a read never meets a write. Replaced in release
       1.5 (F8).
     - ``ordering`` (an enqueue and a first burst on one channel in one cycle),
       ``stream_workload``
   * - S2
     - A PRE picked in the evaluation cycle closes the bank after a new entry
       was judged a row hit. A later ACT of another row makes the entry look
       ready, and it accesses the wrong row. Dependency bits race the same way
       with an older request's last burst.
     - serious
     - The evaluation in stage 3 includes the row command and the last
       bursts picked in that same cycle.
     - protocol checker's open-row check on every burst of every run, pick
       model
   * - S3
     - After ``rst_n`` alone a forced REFpb can reach a bank that is still
       open.
     - serious
     - PREab followed by ``T_RP`` is each channel's first command after the
       startup wait, before any REFpb or ACT.
     - ``clk_reset``, with the checker's DRAM state kept through ``rst_n``
   * - S4
     - The refresh lead time ignored older requests that hold back the
       owner's remaining bursts. Thirty older requests can delay the owner's
       second burst by about 120 cycles.
     - serious
     - Once a bank's refresh is forced, its owner's remaining bursts go
       ahead of every other column command, and no new first burst or ACT
       goes to it. The lead time is then a few bursts plus ``T_WR`` or
       ``T_RTP`` and ``T_RP``, far inside a ``T_REFI``.
     - ``ownership`` (a refresh forced mid-request), pick model
   * - S5
     - A lowest-first search of the done map holds back high IDs
       indefinitely under sustained traffic with ``cpl_ready`` throttled.
     - moderate
     - A round-robin search from just after the last ID served. With
       ``cpl_ready`` high at least every second cycle every completion is
       delivered within 1,100 cycles.
     - ``fairness``
   * - S6
     - With watermarks alone, a steady write stream starves a queued read,
       and a read stream starves a write.
     - moderate
     - ``BATCH_MAX`` bounds a phase while the other direction waits, and
       each phase serves at least one request of its own direction.
     - ``fairness``

Staggered refresh (release 1.1)
-------------------------------

The change of release 1.1 (Scheduling rules, Refresh) was reviewed from the
requirements, the specification and the change alone, with a unit testbench
of the refresh logic, a channel testbench and the design's bench. The cases
worked were a bank forced while its owner is mid-request, ``T_REFI`` writes
before, in and after the end of phase 15, refresh disabled and enabled again
around phase ends, and a reset of each domain alone. They showed no fault
beyond the rows below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - After ``rst_n`` every bank owes ``REF_POSTPONE``. With the first
       interval started at the reset, phase 0 ends in cycle 101, while the
       startup waits for its PREab in cycle 128, so bank 0's new refresh is
       lost, and at a ``T_REFI`` of 400 banks 0 to 5 each lose one.
     - serious
     - The first interval starts ``T_RP`` after the startup's PREab, when
       the startup's REFpbs may begin, so that each bank's startup REFpb
       comes before its first phase end.
     - ``clk_reset,then=cfg_reset`` and the three ``min_resets`` runs, with
       the checker's rule that no bank falls more than ``REF_POSTPONE``
       behind its phase; model selftest (REFpb as bank 5's phase ends)
   * - T2
     - At a ``T_REFI`` of 40 the 16 REFpbs cannot fit in an interval under
       ``T_RRDS``, and the lowest-first pick never refreshes banks 10 to 15.
     - moderate
     - ``T_REFI`` is supported from 32 times the longer of ``T_RRDL`` and
       ``T_FAW``/4 (192 cycles with the defaults), which the rules derive
       from the lowest-first pick.
     - ``ownership``, which runs traffic at a ``T_REFI`` of 300 and of 200
       cycles, each from a reset of the clk domain; no run below the
       supported range
   * - T3
     - A lowered ``REF_POSTPONE`` and a change of ``CTRL.refresh_enable``
       reach the forced state one cycle after the owed counts, against the
       text's "at once".
     - minor
     - The rules state the cycle in which each takes effect.
     - the checker's lowest and highest count while a register change is on
       its way, in ``ownership``
   * - T4
     - The text started the first interval at the first edge after the
       reset, and the RTL one edge earlier.
     - minor
     - The rules give the first interval in cycles from the PREab, and the
       cycle from which a new count is seen.
     - model selftest, ``clk_reset,then=cfg_reset``
   * - T5
     - The specification still named one interval counter, took 75 cycles
       for the startup's REFpbs (85 were measured) and argued the lead time
       from all 16 banks forced together.
     - minor
     - The unit table, the startup and the lead-time argument are updated.
     - no run; the documents were read again

ECO reserve (release 1.2)
-------------------------

A review of the reserve's plan by a reader who had no part in it worked the
first plan (Specification, ECO reserve) through from the documents, the plan,
the stage's layouts and reports, and the kit's LEF, Liberty and RC setting.
The second plan makes the fixes in the rows below. E3 is serious and stays
open, because the reserve is only stated to serve fixes off the critical paths
and no run covers a fix on them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Every register of the top's own logic lies west of the ingress, yet
       the four clusters east of it held two spare flops each. Their nearest
       clock leaf was 160 to 235 um away, and within reach lay only the
       trunk and the delay chain of ``u_channel3``, which a new load would
       unbalance.
     - serious
     - A cluster holds flops only where a register of its level lies within
       28 um of its centre. At the top 5 of 10 clusters hold none.
     - the reserve check's flops item (every spare flop within 33 um of a
       register of its level), and its case
       ``flops_top_flop_without_register``
   * - E2
     - A new flop went to the nearest clock leaf. Many leaves in the
       partitions lie behind a clock gate, such as one under
       ``u_queue.u_age_gate`` next to a channel cluster, and a flop there is
       clocked only when an unrelated bank is enabled. The spare flop also
       has no reset.
     - moderate
     - A spare flop joins a leaf of the clock domain that the fix needs,
       ungated or behind a gate whose enable the new logic wants and which
       includes the synchronized reset. A fix adds the flop's reset in logic.
     - none: no script checks a fix against the rule, listed as open
   * - E3
     - Closing the refresh change took 109 resizes and 2 new buffers, which
       a metal-only fix cannot make, and the channel's setup slack in the
       flow is +12.3 ps at 880 MHz. A fix on its worst paths, made of x1
       spares behind a detour, could not be closed.
     - serious
     - The reserve is stated to serve fixes off the critical paths. The
       BUFx4 and the x2 gates give a detour some drive.
     - none: listed as open
   * - E4
     - The reach of 43 um came from a hand formula with a 20 ps gate and no
       slew or pin load. From the SS tables, with slews, pin loads and the
       5% late derate, a detour of 43 um through an AO22 or an XOR2 costs
       about 170 ps against a budget of 113.6 ps.
     - moderate
     - ``eco/spare_reach.py`` derives each gate spare's reach from the
       tables, and the plan takes the shortest, 33 um (``NAND2x1`` at
       33.3 um).
     - the reserve check's reach derivation and reach items, and the case
       ``reach_too_long`` (43 um)
   * - E5
     - A cluster matched the change's count of cells, not its logic. By the
       sum over the gates of fan-in less one, 840 for the change's 400 gates
       and 42 for a twentieth, the cluster of 20 gates gave 25, with no
       TIEHI, no OA cell and no gate of a three-input term.
     - moderate
     - 28 gates with more inverters, a BUFx4, AOI21, OAI21, OA21, two AO32
       and a TIEHI, 39 by that sum, and 3 flops. The cluster still gives
       about nine tenths of a twentieth.
     - the reserve check's mix item, and its case ``mix_spare_deleted``
   * - E6
     - A pin was freed by removing its V1 via and M2 stub. The spare flop's
       D, SE and SI have M2 shapes and V1 cuts of the cell's own, and SE's
       two M1 pieces are joined only by them, so the rule would cut into the
       cell.
     - minor
     - Cut the router's own wire at the pin, its M2 segment or the via that
       it placed, never a shape of the cell's own layout.
     - no run; the documents were read again
   * - E7
     - The 3 um edge keep-out was said to cover the port cells' rows. Port
       cells stand up to 8.2 um deep in the channel, 11.6 um in the ingress
       and 24.5 um at the top, and a channel cluster's box came within about
       2 um of a port buffer.
     - minor
     - The stated reason is corrected to the core margin and the first rows.
       The layout is unchanged, so clusters may stand among the port cells.
     - none: listed as open

Clock gates (release 1.3)
-------------------------

A review of the power recovery by a reader who had no part in it worked the
specified gates (Specification, Power recovery) through the released and
patched RTL, release 1.2's streaming activity and its timing reports. It
found no state in which a gate as specified is closed while its registers
would change, and no fault in reset or scan. The queue's row gates, added
after the first build missed the channel's power goal, had a review of their
own, which found no functional, timing, reset or scan fault and gave P8. The rows below are the faults in
the plan's verification, scope and figures, each with the change made.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Nothing showed that a gated register holds the released value. The
       netlist is proved only against the patched RTL, and a proof of the
       patched RTL against the released one fails on unreachable states (a
       column wait of 0 with its ready flag clear gives a set flag in release
       1.2 and a clear one behind a closed gate). A dropped enable term, such
       as PREab missing from the activate wait's gate, would break tRP after
       the startup PREab and be found only if a test reached it.
     - moderate
     - Each changed unit runs in lockstep with its released form on random
       legal inputs with resets at random times, comparing every output and
       gated register each cycle.
     - ``make power-lockstep``, and its cases ``make power-lockstep-cases``,
       which drop one enable term each and must fail
   * - P2
     - The statement's rules for the 880 MHz revision (RTL and flops frozen,
       3% of the instances) do not allow a new netlist, and the plan did not
       say what does.
     - moderate
     - Release 1.3 is stated to be a new netlist of the partitions and not a
       round of the revision. Its configurations hold the outline, the ports
       and the pins with their order to release 1.2 in a frozen table.
     - the frozen items of ``sch_channel_power``, ``sch_ingress_power`` and
       ``sch_top_power``
   * - P3
     - The bank counters were said to run in 2 to 23% of the cycles. The
       precharge wait runs in 25% (21 to 29% by bank).
     - minor
     - The measured figure of each counter is given.
     - the run record Power breakdown
   * - P4
     - The done store and free maps were given as 1.09 mW. Their instances
       sum to 1.22 mW.
     - minor
     - Corrected.
     - the run record Power breakdown
   * - P5
     - The per-bit change rate is the wrong basis for a group gate. Claims
       from the lowest free entry keep ID group 0 clocked nearly every cycle,
       and done events fill the low groups of the done store.
     - minor
     - The estimate is taken from each gate's duty.
     - release 1.3's power run
   * - P6
     - A register behind a seldom-open gate draws under 0.01 uW, not 0.2 uW,
       and the gates' own 0.35 uW each was not counted.
     - minor
     - Both figures are given.
     - release 1.3's power run
   * - P7
     - The enable lists named PRE where the logic also needs PREab, and the
       figures for other cells differed between two tables.
     - minor
     - Corrected.
     - no run; the documents were read again
   * - P8
     - The lockstep runs covered only the first four units, so a row gate of
       the dependency matrix without its retire term passed them. Request A
       to line L in entry 0, then B to the same line in entry 1, and A
       retires: ``entry_free[1]`` is set, then cleared again a cycle later
       because row 1 keeps bit 0, and B waits for ever.
     - moderate
     - The queue runs in lockstep too, comparing every row of the matrix and
       ``entry_free`` from the cycle after the row is first written.
     - ``make power-lockstep`` (``queue``, ``queue_unconstrained``) and the
       case ``queue_row_without_retire``

Watermark limit (release 1.4)
-----------------------------

A review of the watermark limit and the new ``ID`` by a reader who had no
part in it worked every value of both watermarks through the stated
equations, the write count and the batching rules, the cycle from which a
written value applies, and the routed top of release 1.3 with a draft of the
ECO's gates. It found the equations, the write count's range, the defaults
and the ``ID`` change right, and the rows below in the plan. The first plan
put the limit on the whole buffer tree of each watermark register, with
three levels of gates.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - The limit costs 130 to 270 ps on the watermark paths to channel 3,
       which had about 200 ps at 880 MHz. Moved as first planned,
       ``u_channel3/cfg_wm_low[0]`` falls from +196.5 ps to about +5 to +10
       ps, because the register outputs and their inverters take the new
       loads and the trees' read-back taps, and the cluster's x1 gates drive
       into twelve buffers.
     - serious
     - Each channel branch is cut below the last net that also feeds other
       logic, so that the register outputs keep their loads. Bits 1 and 0
       take two levels of gates ending on an x2 cell, bits 4 to 2 one gate,
       and the extracted slack of every changed path is given.
     - the ECO's own timing, and sign-off's setup and hold of
       ``sch_top_metal``, in the run record Metal-only ECO of release 1.4
   * - W2
     - The plan named a dense cluster within 15 um of the registers. The top
       has no dense cluster, cluster 9 (standard) stands up to 18.2 um from
       them, and its mix holds one AOI21, one OA21 and two AO22, fewer than
       the first gate list needed. The selection rules that make the fix fit
       were not stated.
     - moderate
     - The Specification names the clusters, the substitute kinds (a gate
       with an input on two pins, or a pin left on the tie net) and the
       reach rule, and the stage writes the map of gates to spares.
     - ``reports/metal.gates.tsv`` of the ECO and the spare map of release
       1.4
   * - W3
     - The queue and the input register hold at most 29 requests, so an
       applied ``WM_HIGH`` of 29 can never start a batch while a read waits,
       and an applied ``WM_LOW`` of 28 ends every write phase at its oldest
       write. Firmware reading "the channels apply at most 29" would expect
       batches at 29.
     - moderate
     - The Interface (Registers) says so. The rule of the requirement,
       min(``WM_HIGH``, 29) and min(``WM_LOW``, 28), is kept.
     - ``+test=watermarks``, which checks the turns at every value
   * - W4
     - The Scheduling rules counted the write in the channel input register,
       the RTL counts a write from its first cycle in the queue. With
       ``WM_HIGH`` at 2, one queued write and a second in the input register
       in cycle c, the text turns in cycle c and the RTL in cycle c + 1.
     - moderate
     - The text now follows the RTL, which a metal-only release cannot
       change.
     - ``+test=watermarks``
   * - W5
     - The cycle from which a written watermark applies was stated two ways,
       one ``clk`` cycle late in the Interface and one early in the
       Scheduling rules.
     - moderate
     - It is stated once, in ``clk`` edges: a value written at the edge that
       coincides with ``clk`` edge n is used by the turns registered at edge
       n + 2 and later.
     - ``+test=watermarks`` (a write in mid-traffic, and an access in the
       first cycle after it applies)
   * - W6
     - The read-back mux and each register's own next value read nets inside
       the watermark trees. Moving whole trees makes a read of 40 return 25,
       and the next write of another register turns ``WM_HIGH`` into 8.
     - moderate
     - Only branches that reach nothing but channel pins move, and every
       other load keeps the raw value.
     - the ECO's equivalence to the patched RTL, and ``+test=watermarks``
       (read-back after a write of another register)
   * - W7
     - No planned check would catch a wrong limit. No test wrote a
       watermark above 29, and a clamp of the stored value or a limit of 29
       on ``WM_LOW`` would pass every test of release 1.3 and be proved
       equal to itself. Three texts still rested on the removed sentence that
       watermarks above 29 are unsupported.
     - moderate
     - A test of both watermarks at every value from 24 to 63, with
       read-back, a write of another register between, the turns and the
       ``ID``, seen to fail on release 1.3's RTL. The channel's port table and
       the channel configuration's reason for its unread bit 5 are reworded.
     - ``+test=watermarks`` and ``+test=registers``

Mended rules (release 1.5)
--------------------------

A review of the rules of release 1.5 by a reader who had no part in them
worked the refresh order with its one pass, the derivation of the supported
``T_REFI``, the owed counts, the hold of a new phase's first bursts, the
waiting rules with the column and input registers, the ingress's launch and
credits and the hit latency through a simulation of the rules for one
channel (reads only, oldest first) and by hand. It found the startup
derivation right over 1,792 spacing settings, the highest count at
``REF_POSTPONE`` + 1 in any supported run, no deadlock from the held first
bursts, and the credits and per-channel order of the ingress right, and the
rows below in the rules. The rows were settled in the documents; the RTL did
not change for them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - ``T_RFCPB`` 127, ``T_RCD`` 63, ``T_REFI`` 192 (32 x S and above
       ``T_RFCPB``), one read to bank 15 after ``rst_n``. The queued bank
       gets no early REFpb and is forced at each phase end; its PRE, REFpb,
       ACT and ``T_RCD`` take longer than an interval, so the read never
       starts and its phase never ends.
     - serious
     - The supported ``T_REFI`` also starts at ``T_RAS`` + ``T_RP`` +
       ``T_RFCPB`` + ``T_RCD`` + ``T_FAW`` + 4 x S (156 cycles with the
       defaults). The bound is derived from one forced bank's sequence and
       checked in the review's simulation on six settings, and is not
       proved.
     - ``+test=refresh_floor``: five settings at that bound with the row
       timings up to their maxima; at the failing case's 192 cycles the test
       fails (``make fixes-bench-cases``)
   * - F2
     - ``T_RAS`` 127, ``T_RP`` 63, ``T_REFI`` 192. An ACT in the cycle of
       bank 4's phase end holds its PRE for ``T_RAS``, and its REFpb comes
       after the next phase end, so the bank owes ``REF_POSTPONE`` + 1 for
       three cycles (7 to 12 of 20 random runs).
     - serious
     - The bound of F1, below which these settings now fall.
     - ``+test=refresh_floor``, whose settings include ``T_RAS`` 127 and
       ``T_RP`` 63 at the bound
   * - F3
     - A row hit to an idle channel in cycle 0 and three more requests to
       that channel in cycles 1 to 3. Each request in the channel input
       register holds first bursts back, so the hit's RD comes in cycle 8,
       and with 28 followers in cycle 33.
     - serious
     - First settled in the Interface's Hit latency with the condition (no
       request for the channel in cycle 1) and each follower's delay. Since
       F8 a follower holds no first burst of an idle channel, and the
       condition is gone.
     - ``+test=hit_latency``, ``+test=idle_channel_hit``,
       ``+test=hit_followers``
   * - F4
     - After a pass, ``REF_POSTPONE`` is raised or ``CTRL.refresh_enable``
       set to 0, so the held bank is no longer forced. Read literally, no ACT
       could go until that bank had a REFpb.
     - moderate
     - The hold lasts while the first forced bank stays held, and ends when
       no forced bank is held, as the RTL does.
     - the DRAM checker's order rule in every run; no directed test of a
       register write during a hold
   * - F5
     - During a turnaround an idle closed bank owes a refresh and a forced
       bank is open and ready for its PRE. The turnaround preference and the
       forced PRE's priority each claim the row slot.
     - moderate
     - The turnaround preference ranks above ACTs and the PREs of banks that
       are not forced only.
     - the DRAM checker's order rule; no directed test
   * - F6
     - A write phase past ``BATCH_MAX`` with one read waiting, and younger
       writes to the oldest write's row. The rules let each younger write
       start first, so the phase might never end.
     - moderate
     - Bursts and bank ownership now states the column order: first bursts
       ahead of remaining bursts, the oldest first within each. The bound
       has no figure.
     - ``+test=fairness`` (``BATCH_MAX`` + 50 WR commands)
   * - F7
     - Older A's last burst is on the port in cycle k and B to its line is
       in the channel input register. The pipeline table did not say whether
       B depends on A, which leaves the queue's entries at edge k.
     - moderate
     - The table now says that such a request is no dependency, though it
       still waits in that cycle.
     - ``+test=line_successor`` (followers 1 to 10 cycles behind)
   * - F8
     - The streaming workload with the mended rules. From cycle 4,000 the
       queue of channel 3 stays full and its figure is 28.37 against the
       28.4 kept from release 1.1, because each enqueue holds every first
       burst of its channel for a cycle, about one cycle in five. S1's case
       still stands against a plain one-entry buffer.
     - moderate
     - The first burst's read goes ahead of payload writes, which wait in
       two registers, and a first burst is held only when a third write
       could wait. In S1's case the second first burst is held. A read of
       a waiting write's slot takes that write's word.
     - ``+test=stream_workload`` (28.69), ``+test=hit_followers``, the
       payload model and its two planted faults (``make model-fixes``)

The payload path of F8 was reviewed in the same way, from its rules alone,
with a cycle model of one channel, an exhaustive search of the payload path
at three and at three by three entries with any pick, arrival and reset, and
600,000 random cycles at eight entries. No payload was lost, wrong or stale,
no third write waited, and every write was made before its request's burst
1 left the column register. It found the rows below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F9
     - Requests to one channel valid in cycles -1, or -3 and -2, then a hit A
       in cycle 0 and requests in every cycle after. Nothing is queued in
       cycle 0, but two writes wait while each follower enters, so A starts
       in cycle 8, and with 25 followers in cycle 30. The second of a train
       to an idle channel starts 8 cycles after it was sent.
     - serious
     - The Interface's Hit latency now asks for no request queued or on its
       way (none valid in cycles -3 to -1, none in the input buffer), under
       which the hit is never held, and says that the followers' first
       bursts are not bound while requests keep entering.
     - ``+test=hit_followers`` (trains after an idle channel),
       ``+test=idle_channel_hit``
   * - F10
     - After ``rst_n``, a pair of hits one cycle apart. The second's first
       burst reads its word from the waiting write, but the SRAM was still
       read at that slot, which had not been written since the reset, against
       the Resets section.
     - moderate
     - The Resets section now says that no word read from an address not
       written since reset is used, and the Payload SRAM section that such a
       read's output is not used. Leaving the SRAM idle in that cycle was
       tried and dropped: it changed the channel's synthesis by 134 cells and
       put its utilization at the floorplan over the check's 55%.
     - ``+test=hit_followers`` (every sideband checked), the payload model
       (a used word that was never written fails it)
   * - F11
     - The data flow and the holding registers still said that the payload
       is written at edge 5 and that burst 0's word comes from the SRAM.
     - moderate
     - Both now name the waiting write.
     - none needed (text)
   * - F12
     - The Verification section said that the pick model never has a read
       meet a waiting write. A request opened after it entered and picked
       while another is in the input register does so.
     - moderate
     - The section states what the model's size rules out: two waiting
       writes, and a read of its own slot's waiting write.
     - none needed (text)
