Mutant survivors
================

Sign-off's mutants check draws 30 mutants over all modules of a level and 20
more in its control logic, and runs every bench run against each. A mutant
survives when every run passes. The draw depends only on the text of each
expression, so the 880 MHz configurations, which read the same RTL and the
same bench, draw the same mutants. Their ``mutants.csv`` files list the same
numbers, places, changes and verdicts as those of the 850 MHz runs. Only the
run that caught a mutant first differs, for one mutant of the channel and
three of the top. Each survivor below therefore stands for both revisions.

A survivor is either killed by a bench check or shown to be invisible at the
ports. The second case is argued from the RTL. Where the Interface or the
Scheduling rules leave an outcome free, such as the order of completions, a
mutant that changes only that outcome is counted as invisible.

Channel
-------

Draws of ``sch_channel`` and ``sch_channel_880``.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Survivor
     - Mutation
     - Test or argument
   * - 14 (all)
     - ``rtl/sch_chan_bank.sv:93: bit 2 of a constant inverted in 'if (!rst_n)
       begin', in the logic of g_bank[8].u_bank.refresh_wait (Yosys's $mux, pin
       A, bit 2 of 7)``
     - Not visible. The wait of bank 8 leaves reset at 4 instead of 0, so
       ``refresh_ready`` is low for the four cycles in which it counts down.
       The row picker issues nothing during its 128-cycle startup wait, and a
       REFpb also needs ``startup_done``, so the bank is ready long before
       any REFpb can be picked.
   * - 19 (all)
     - ``rtl/sch_chan_queue.sv:357: g_bank[0].u_bank.rst_n stuck at 1 in
       '~rst_n', in the logic of u_queue.g_entry[28].u_field_gate.enable``
     - Not visible. The direction, bank, row and line fields of entry 28 are
       no longer loaded in reset, but they have no reset value. Every use of
       them is qualified by ``entry_valid[28]``, which is set only by the
       allocation that loads them.
   * - 21 (all)
     - ``rtl/sch_chan_queue.sv:478: 'entry_write[entry] == write_phase' stuck
       at 0 as the condition of 'if (entry_write[entry] == write_phase) begin',
       in the logic of u_queue.current_miss``
     - Not visible. In the mutated netlist the condition is that of entry 7,
       and it feeds ``current_miss`` alone. A row miss held in entry 7 then
       no longer asks for a PRE through ``miss_precharge``. Its bank is still
       closed when the request becomes the oldest of its direction
       (``starved``), for a forced refresh or for another miss, so only the
       time at which a younger row miss is served changes. The Scheduling
       rules (Queue and same-line order) leave that free, and the bounds that
       the bench checks rest on the oldest request.
   * - 101 (control)
     - ``rtl/sch_chan_batch.sv:39: u_batch.read_waiting stuck at 1 in
       'write_phase && read_waiting', in the logic of u_batch.to_read``
     - Killed by the read-turn check, which the ``fairness`` run now ends
       with (``+test=read_turn`` runs it alone). The mutant leaves a write
       phase with no read waiting as soon as the phase's oldest write has
       finished, and turns back a cycle later with ``served`` cleared. A read
       that then arrives waits until the next oldest write has finished, and
       that write starts in the meantime. The ``fairness`` run caught it in
       the check's rerun.
   * - 102 (control)
     - ``rtl/sch_chan_bank.sv:69: g_bank[0].u_bank.refresh_count[5] stuck at 0
       in 'if (act) begin', in the logic of g_bank[0].u_bank.refresh_wait_next
       (Yosys's $mux, pin B, bit 5 of 7)``
     - Not visible. A PRE or a REFpb loads ``act_wait`` with the same value
       as ``refresh_wait``, an ACT loads only ``act_wait``, and both count
       down alike, so ``act_wait`` is never below ``refresh_wait``. An ACT
       needs ``act_ready``, so ``refresh_count`` is 0 in every cycle in which
       ``act`` is high.
   * - 105 (control)
     - ``rtl/sch_chan_bank.sv:39: 'a > b' stuck at 0, in the logic of
       g_bank[12].u_bank.refresh_wait_next``
     - Not visible. ``larger`` feeds ``refresh_wait_next`` only at a
       precharge and at a REFpb, and ``refresh_count`` is 0 at both. A REFpb
       needs ``refresh_ready``. A PRE goes to an open bank, whose wait has
       been 0 since its ACT (argument of 102), and the startup PREab comes
       after 128 cycles in which nothing has loaded the wait. With ``a`` at
       0, ``a > b`` is false in both versions.

Ingress
-------

Draws of ``sch_ingress`` and ``sch_ingress_880``. No survivor of the ingress
can be shown at the ports, so the ingress stays at the bar.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Survivor
     - Mutation
     - Test or argument
   * - 12 (all)
     - ``rtl/sch_ing_done_store.sv:74: u_done.group_same[11] inverted in
       'group_same[id / GROUP_SIZE] & member_after[id % GROUP_SIZE]', in the
       logic of u_done.after_mask``
     - Not visible. The mask only decides which done ID the round-robin
       search takes next. Every done ID is still served once, one a pick, so
       the 1,100-cycle bound, which counts completions, still holds. The
       Interface (Completion link) lets completions come in any order.
   * - 13 (all)
     - ``rtl/sch_ing_done_store.sv:67: u_done.group_after[10] inverted``
     - Not visible, as for 12.
   * - 14 (all)
     - ``rtl/sch_ing_slots.sv:80: u_table.g_bank[0].u_free.rst_n stuck at 1 in
       '~rst_n', in the logic of u_slots.u_wba_gate.enable``
     - Not visible. ``wba_tag`` and ``wba_wbuf`` keep their old values
       through a reset instead of clearing. ``wba_valid`` is still cleared,
       and the Interface (Write-buffer allocation link) gives the fields only
       with ``wba_valid`` high. The specification (Resets) lets such data
       registers go without reset.
   * - 30 (all)
     - ``rtl/sch_ing_launch.sv:176: bit 20 of a constant inverted in 'payload
       <= '0;', in the logic of u_launch.g_channel[3].payload (Yosys's $mux,
       pin A, bit 20 of 51)``
     - Not visible. Bit 20 is tag bit 4, so ``ch3_req_tag[4]`` reads 1 from
       reset until the first request to channel 3. ``ch3_req_valid`` is low
       in those cycles, and the channel takes the tag into its queue only
       with a valid request.
   * - 92 (control)
     - ``rtl/sch_ing_launch.sv:169: u_table.g_bank[0].u_free.rst_n stuck at 1
       in '~rst_n', in the logic of u_launch.g_channel[1].u_gate.enable``
     - Not visible. Channel 1's output payload keeps its old value through a
       reset, as in 30, and is read only with ``ch1_req_valid``.
   * - 96 (control)
     - ``rtl/sch_ing_table.sv:120: '~rst_n' stuck at 0, in the logic of
       u_table.g_id[10].u_gate.enable``
     - Not visible. The channel register of ID 10 has no reset value. It is
       loaded at the accept of ID 10 and read only at that ID's completion.

Top
---

Draws of ``sch_top`` and ``sch_top_880``.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Survivor
     - Mutation
     - Test or argument
   * - 5 (all)
     - ``rtl/sch_chan_output.sv:115: '~rst_n' stuck at 0 in 'load | ~rst_n', in
       the logic of u_channel2.u_output.g_holding[15].u_holding_gate.enable``
     - Not visible. The holding register has no reset value. It is loaded by
       the first burst of every owner of bank 15 and read for that owner's
       bursts 1 to 3. Otherwise it reaches only the sideband fields with
       ``dfi2_sb_valid`` low, which the Interface (DFI command interface)
       makes don't-care, and ``done_source`` with ``done_valid`` low.
   * - 10 (all)
     - ``rtl/sch_ing_done_store.sv:74: u_ingress.u_done.group_same[5] stuck at
       1 in 'group_same[id / GROUP_SIZE] & member_after[id % GROUP_SIZE]', in
       the logic of u_ingress.u_done.after_mask``
     - Not visible, as for ingress survivor 12.
   * - 18 (all)
     - ``rtl/sch_clock_gate.sv:8:
       u_ingress.u_table.g_bank[0].u_free.u_candidate_gate.clk inverted at pin
       CLK of u_ingress.u_table.g_id[458].u_gate.u_icg``
     - Not visible. The channel register of ID 458 then takes
       ``accept_channel`` at the falling edge of the accept cycle instead of
       the next rising edge, which is the same value half a cycle earlier. It
       is read only at the completion of ID 458, many cycles later.
   * - 92 (control)
     - ``rtl/sch_chan_bank.sv:93: bit 4 of a constant inverted in 'if (!rst_n)
       begin', in the logic of u_channel2.g_bank[6].u_bank.precharge_wait
       (Yosys's $mux, pin A, bit 4 of 7)``
     - Not visible. The precharge wait leaves reset at 16, so
       ``precharge_ready`` is low for 16 cycles, inside the 128-cycle startup
       wait. The startup PREab does not wait for it.
   * - 95 (control)
     - ``rtl/sch_chan_output.sv:111: u_channel3.u_output.read_valid stuck at 1
       in 'read_valid && read_from_ram', in the logic of
       u_channel3.u_output.g_holding[15].load``
     - Not visible. ``read_from_ram`` and ``read_valid`` are both loaded from
       the column register's valid, so ``read_from_ram`` implies
       ``read_valid`` except in the cycle after the first edge of a reset.
       Every legal reset is still asserted in that cycle, and the gate is
       then open in both versions.
   * - 104 (control)
     - ``rtl/sch_chan_bank.sv:39: 'a > b' stuck at 0, in the logic of
       u_channel0.g_bank[10].u_bank.refresh_wait_next``
     - Not visible, as for channel survivor 105.

Read-turn check
---------------

The Scheduling rules (Write batching) turn a write phase to a read phase when
a read waits and the queue holds ``WM_LOW`` writes or fewer, once the oldest
write of the phase has issued its last burst. After the turn, writes that have
not started wait for the read phase to end, which is at the read's last burst
when it is the only read. The check sends a row-hit write and a row-miss write
into each idle channel, with ``T_RCD`` at 40 so that the second write is still
waiting for its bank. A read to an open row follows the sideband of the first
write's last burst. The check fails when the second write's first burst issues
from the sixth cycle after the read was sent up to the read's last burst. The
six cycles allow for the read's capture in the channel input register at edge
3 and the column pick at edge 5. A case counts only when the second write has
not started by then, and a run with no such case fails. Four rounds on all four
channels give 16 cases in every seed tried (1 to 7).

The mutation of survivor 101 is kept as
``tests/cases/bench/read_turn_without_read.patch``. Applied by hand to a
scratch copy of the RTL outside the repository, it made ``+test=read_turn``
fail with 16 errors in each of seeds 1 to 7, and ``+test=fairness`` fail with
16 errors, for example::

    ERROR cycle 584: channel 0: WR of tag 009 started in cycle 536, after the read tag 010 of cycle 461 and before its last burst in cycle 552

On the frozen RTL both runs pass. The check adds about 1,700 cycles to the
``fairness`` run, which grows from 9 to 11 us of simulated time, or about
0.2 s. The twelve runs together took 11.2 s before and 11.6 s after when
timed one after the other on the same machine. Sign-off's own figure, which
the load of other jobs moves by a few seconds, was 9.4, 9.3 and 10.5 s before
(ingress, channel and top) and 12.4, 13.3 and 10.1 s after.

Catch counts
------------

.. list-table::
   :header-rows: 1

   * - Level
     - Before, all and control
     - Run
     - After, all and control
     - Run
   * - ``sch_ingress``
     - 26 of 30, 18 of 20
     - ``build/signoff/sch_ingress``
     - 26 of 30, 18 of 20
     - ``build/h_mut_ingress``
   * - ``sch_channel``
     - 27 of 30, 17 of 20
     - ``build/signoff/sch_channel``
     - 27 of 30, 18 of 20
     - ``build/h_mut_channel``
   * - ``sch_top``
     - 27 of 30, 17 of 20
     - ``build/signoff/sch_top``
     - 27 of 30, 17 of 20
     - ``build/h_mut_top``

The runs after the change were ``signoff run`` with ``--only
design,bench,mutants``. The 880 MHz configurations were not run again,
because their draws and verdicts equal those of the 850 MHz runs.

Release 1.1
-----------

The draws of the refresh change (``sch_channel_refresh``,
``sch_top_refresh``) caught 27 of 30 and 18 of 20 in the channel and 27 of
30 and 17 of 20 at the top, in the release 1.1 build. Their survivors are
the mutations above: channel 15, 20, 22, 102 and 106 are channel survivors
14, 19, 21, 102 and 105, and top 6, 10, 18, 92, 95 and 104 are top survivors
5, 10, 18, 92, 95 and 104 of the 880 MHz draw. No survivor lies in the
changed refresh unit, so the arguments above stand for them.

Open
----

The ingress stays at exactly 26 of 30, the bar, because none of its four
survivors in the full draw can be shown at the ports. A later change to the
ingress RTL that moves the draw can leave it below the bar with no test to
add. The arguments above were made by reading the RTL and the mutated
netlist, and none was proved. Channel survivors 102 and 105 and top survivor
104 rest on the invariant that ``act_wait`` is never below ``refresh_wait``,
which the check's proof of about a minute does not find.

The read-turn check allows six cycles from the read on the link to the turn.
The Scheduling rules give no cycle for the turn, so this margin comes from the
pipeline table, and a later pipeline change can move it.
