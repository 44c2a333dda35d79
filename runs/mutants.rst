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

Release 1.3
-----------

The draws of the clock-gating release (``sch_channel_power``,
``sch_ingress_power``, ``sch_top_power``) ran on the gated RTL, which is the
frozen RTL with ``eco/refresh.patch`` and ``eco/power.patch`` applied, and on
the testbench of the refresh change. The reports name the folder of the
release 1.3 build, which is now the one behind ``build/``. Its paths are
given here under ``build/``, so ``build/power/source/rtl`` is the gated RTL
and ``build/signoff/sch_channel_power/mutants/mutants.csv`` lists the
channel's draw.

.. list-table::
   :header-rows: 1

   * - Level
     - All
     - Control
     - Survivors
   * - ``sch_channel_power``
     - 27 of 30, 1 equivalent
     - 16 of 20
     - 15, 21, 22 (all), 102, 104, 106, 107 (control)
   * - ``sch_ingress_power``
     - 27 of 30, 2 equivalent, 1 set aside
     - 18 of 20, 1 equivalent
     - 13, 15, 16 (all), 93, 97 (control)
   * - ``sch_top_power``
     - 28 of 30, 1 equivalent
     - 17 of 20, 5 equivalent
     - 6, 10 (all), 92, 96, 109 (control)

Fifteen of the seventeen survivors are mutations listed above, most of them
under other numbers, and their arguments were checked again against the
gated RTL. Channel survivors 104 and 107 are new. Both mutations were drawn
in every earlier release and caught there, because the ungated counter ran
its change in idle cycles. The gates of release 1.3 hold a counter at 0
between commands, which hides the change from the testbench. Twelve
survivors lie in the units that release 1.3 gates (bank, queue and done
store), and each of these units has a lockstep bench that compares it with
its release 1.2 form on random legal inputs (``make power-lockstep``). No
survivor lies in a clock gate that release 1.3 added. The check proved the
three draws in the reset terms of those gates (ingress 19, top 95 and 100)
equivalent.

A survivor whose change reaches the outputs of a gated unit is killed by a
lockstep case. The mutation is kept as a patch in ``tests/cases/mutants``,
named after its lockstep bench, and ``make power-lockstep-mutants`` (one case
with ``make power-lockstep-mutant-<name>``) applies each patch to a copy of
the gated units and runs the bench against the released form. A case passes
when the bench finds a difference and fails when the bench passes. A unit
can show a change that the level's ports never show, so each entry below
also says whether the ports see it. The cases do not enter sign-off's
figures, which stay as in the table above.

Channel
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Survivor
     - Mutation
     - Test or argument
   * - 15 (all)
     - ``build/power/source/rtl/sch_chan_bank.sv:148: bit 2 of a constant
       inverted in 'if (!rst_n) begin', in the logic of
       g_bank[8].u_bank.refresh_wait (Yosys's $mux, pin A, bit 2 of 7)``
     - Killed at the bank by ``bank_refresh_wait_reset_at_4``. The wait
       leaves reset at 4, so ``refresh_ready`` is low for the three cycles
       after the reset. Not visible at the ports, as for channel survivor 14.
       The gate of ``refresh_wait`` is open while the wait is not 0, so the
       wait still runs down inside the 128-cycle startup wait.
   * - 21 (all)
     - ``build/power/source/rtl/sch_chan_queue.sv:360: g_bank[0].u_bank.rst_n
       stuck at 1 in '~rst_n', in the logic of
       u_queue.g_entry[28].u_field_gate.enable``
     - Not visible, as for channel survivor 19, and not proved. The queue's
       lockstep bench with this patch and its comparison started at cycle 8,
       after the first reset, ran 50,000 legal and 20,000 unconstrained
       cycles with no difference. The committed bench compares from cycle 0
       and fails there, because before the first reset edge the mutant's
       fields are still X in the four-state simulator and ``write_waiting``
       reads X. No state is defined before a reset.
   * - 22 (all)
     - ``build/power/source/rtl/sch_chan_queue.sv:481: 'entry_write[entry] ==
       write_phase' stuck at 0 as the condition of 'if (entry_write[entry] ==
       write_phase) begin', in the logic of u_queue.current_miss``
     - Killed at the queue by ``queue_current_miss_without_entry_7``. In the
       mutated netlist the condition is that of entry 7 and feeds
       ``current_miss`` alone. Not visible at the ports, as for channel
       survivor 21, because only the time at which a younger row miss is
       served changes.
   * - 102 (control)
     - ``build/power/source/rtl/sch_chan_bank.sv:69:
       g_bank[0].u_bank.refresh_count[5] stuck at 0 in 'if (act) begin', in the
       logic of g_bank[0].u_bank.refresh_wait_next (Yosys's $mux, pin B, bit 5
       of 7)``
     - Not visible, as for channel survivor 102. A gate stops its counter only
       at 0 with no command to load it, where the ungated counter stays at 0
       too, so ``act_wait`` is still never below ``refresh_wait``. Proved
       equal to the gated bank under the row picker's two rules by ``make
       power-bank-proof-bank_refresh_count_5_cleared_at_act`` (see Proofs at
       the bank below). The lockstep bench passes the patch on legal inputs,
       and its unconstrained run, which sends an ACT to a bank that is not
       ready, finds ``refresh_ready`` different at cycle 379.
   * - 104 (control)
     - ``build/power/source/rtl/sch_chan_bank.sv:35: 'cycles == '0' stuck at 0,
       in the logic of g_bank[13].u_bank.act_count``
     - Killed at the bank by ``bank_act_count_wraps_at_zero``. ``act_count``
       wraps from 0 to 127, and an ACT, PRE or REFpb that finds ``act_wait``
       at 0 opens its gate and loads 127. The next ACT to bank 13 then comes
       at least 127 cycles after such a command. The ports see the later
       ACTs, which break no DRAM rule, and every bench run passes with them.
   * - 106 (control)
     - ``build/power/source/rtl/sch_chan_bank.sv:39: 'a > b' stuck at 0, in the
       logic of g_bank[12].u_bank.refresh_wait_next``
     - Not visible, as for channel survivor 105. In the mutated netlist the
       comparison is that of the REFpb, so a REFpb loads ``rfc_hold`` whatever
       the count. A REFpb needs ``refresh_ready``, so the count is 0 and both
       forms load ``rfc_hold``. Proved equal to the gated bank under the row
       picker's two rules by ``make
       power-bank-proof-bank_refresh_wait_rfc_at_refpb``. The lockstep bench
       passes the patch on legal inputs, and its unconstrained run finds
       ``refresh_ready`` different at cycle 5,610.
   * - 107 (control)
     - ``build/power/source/rtl/sch_chan_bank.sv:69:
       g_bank[2].u_bank.column_wait_next[3] inverted (Yosys's $mux, pin Y, bit
       3 of 7)``
     - Killed at the bank by ``bank_column_wait_bit_3_inverted``. After an
       ACT the column wait takes another path to 0. For an odd ``rcd_hold``
       (an even T_RCD, such as the default of 16) it ends on the same cycle
       as before. For an even one it ends eight cycles early when bit 3 of
       ``rcd_hold`` is set and eight cycles late when it is clear. At the
       ports an odd T_RCD therefore moves the column commands of bank 2, and
       an early one breaks tRCD. The bench's T_RCD probe, which would see the
       move, goes to bank 3.

Ingress
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Survivor
     - Mutation
     - Test or argument
   * - 13 (all)
     - ``build/power/source/rtl/sch_ing_done_store.sv:74: u_done.group_same[11]
       inverted in 'group_same[id / GROUP_SIZE] & member_after[id %
       GROUP_SIZE]', in the logic of u_done.after_mask``
     - Killed at the done store by ``done_store_id_354_group_inverted``. In
       the mutated netlist the inversion reaches ``after_mask[354]`` alone, so
       ID 354 counts as after the last pick when that pick is member 0 or 1
       of another group, and never when it lies in group 11. Not visible at
       the ports, as for ingress survivor 12.
   * - 15 (all)
     - ``build/power/source/rtl/sch_ing_done_store.sv:67:
       u_done.group_after[10] inverted``
     - Killed at the done store by ``done_store_group_after_10_inverted``.
       Group 10 counts as after the last pick when that pick lies in a later
       group or in group 10 itself, and not when it lies in an earlier group.
       Not visible at the ports, as for ingress survivor 12.
   * - 16 (all)
     - ``rtl/sch_ing_slots.sv:80: u_table.g_bank[0].u_free.rst_n stuck at 1 in
       '~rst_n', in the logic of u_slots.u_wba_gate.enable``
     - Not visible, as for ingress survivor 14, and not proved.
   * - 93 (control)
     - ``rtl/sch_ing_launch.sv:169: u_table.g_bank[0].u_free.rst_n stuck at 1
       in '~rst_n', in the logic of u_launch.g_channel[1].u_gate.enable``
     - Not visible, as for ingress survivor 92, and not proved. In the
       channel the payload also reaches the input register, the queue's entry
       fields and the output unit's write register in reset, and each of them
       is used only with a valid bit that the reset clears.
   * - 97 (control)
     - ``rtl/sch_ing_table.sv:120: '~rst_n' stuck at 0, in the logic of
       u_table.g_id[10].u_gate.enable``
     - Not visible, as for ingress survivor 96, and not proved.

Top
~~~

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Survivor
     - Mutation
     - Test or argument
   * - 6 (all)
     - ``rtl/sch_chan_output.sv:115: '~rst_n' stuck at 0 in 'load | ~rst_n', in
       the logic of u_channel2.u_output.g_holding[15].u_holding_gate.enable``
     - Not visible, as for top survivor 5, and not proved.
   * - 10 (all)
     - ``build/power/source/rtl/sch_ing_done_store.sv:74:
       u_ingress.u_done.group_same[5] stuck at 1 in 'group_same[id /
       GROUP_SIZE] & member_after[id % GROUP_SIZE]', in the logic of
       u_ingress.u_done.after_mask``
     - Killed at the done store by ``done_store_id_168_group_ignored``. In the
       mutated netlist the change reaches ``after_mask[168]`` alone, so ID 168
       counts as after the last pick whenever the pick is a member below 8,
       in any group. Not visible at the ports, as for ingress survivor 12.
   * - 92 (control)
     - ``build/power/source/rtl/sch_chan_bank.sv:158: bit 4 of a constant
       inverted in 'if (!rst_n) begin', in the logic of
       u_channel2.g_bank[6].u_bank.precharge_wait (Yosys's $mux, pin A, bit 4
       of 7)``
     - Killed at the bank by ``bank_precharge_wait_reset_at_16``. The wait
       leaves reset at 16, so ``precharge_ready`` is low for the 15 cycles
       after the reset. Not visible at the ports, as for top survivor 92. The
       gate of ``precharge_wait`` is open while the wait is not 0.
   * - 96 (control)
     - ``rtl/sch_chan_output.sv:111: u_channel3.u_output.read_valid stuck at 1
       in 'read_valid && read_from_ram', in the logic of
       u_channel3.u_output.g_holding[15].load``
     - Not visible, as for top survivor 95, and not proved.
   * - 109 (control)
     - ``build/power/source/rtl/sch_chan_bank.sv:39: 'a > b' stuck at 0, in the
       logic of u_channel0.g_bank[10].u_bank.refresh_wait_next``
     - Not visible, as for channel survivor 106, whose change it is in
       another bank. Proved at the bank by the same proof as channel
       survivor 106.

Lockstep cases
~~~~~~~~~~~~~~

The first difference is the line of ``make power-lockstep-mutants`` at
``LOCKSTEP_SEED`` 1, without the done store's 512-bit values. On legal
inputs a bench compares the gated registers before the outputs, so the first
output to differ was found by a run of the same bench with its register
comparisons taken out.

.. list-table::
   :header-rows: 1
   :widths: 30 12 34 24

   * - Case
     - Survivor
     - First difference
     - First output difference
   * - ``bank_refresh_wait_reset_at_4``
     - channel 15
     - ``cycle 1: refresh_wait differs, released 0, gated 4``
     - ``refresh_ready``, cycle 9
   * - ``queue_current_miss_without_entry_7``
     - channel 22
     - ``cycle 1710: current_miss differs, released c00, gated 800``
     - the same
   * - ``bank_act_count_wraps_at_zero``
     - channel 104
     - ``cycle 136: act_wait differs, released 11, gated 7f``
     - ``act_ready``, cycle 153
   * - ``bank_column_wait_bit_3_inverted``
     - channel 107
     - ``cycle 352: column_wait differs, released 13, gated 1b``
     - ``column_ready``, cycle 25,487
   * - ``done_store_id_354_group_inverted``
     - ingress 13
     - ``cycle 3451: done_bits differs``
     - ``pick_source``, cycle 3,451 (1a1 and 162)
   * - ``done_store_group_after_10_inverted``
     - ingress 15
     - ``cycle 47: done_bits differs``
     - ``pick_source``, cycle 47 (157 and 189)
   * - ``done_store_id_168_group_ignored``
     - top 10
     - ``cycle 3477: done_bits differs``
     - ``pick_source``, cycle 3,477 (1a5 and a8)
   * - ``bank_precharge_wait_reset_at_16``
     - top 92
     - ``cycle 1: precharge_wait differs, released 0, gated 10``
     - ``precharge_ready``, cycle 9

Every case also passes at seeds 2 and 3, where the first difference comes
between cycle 1 and cycle 15,472. With the patches kept out, ``make
power-lockstep`` passes all twelve runs with the same lines as before, and
``make power-lockstep-cases`` passes its five cases with the same first
differences. The recipe of those cases now serves both sets.

Proofs at the bank
~~~~~~~~~~~~~~~~~~

Channel survivors 102 and 106 and top survivor 109 change the bank only for
an ACT without ``act_ready`` or a REFpb without ``refresh_ready``. The row
picker sends neither. An ACT goes to ``act_bank`` only while
``act_allowed``, which contains ``bank_act_ready``, is set for it, and a
REFpb goes to a bank of ``refresh_allowed``, which contains
``bank_refresh_ready``.

Each mutant is proved equal to the gated bank on a miter that takes these
two rules as assumptions. The rules were read from the row picker and are
not proved, so the proofs hold for the commands that the picker sends, and
the claim that the ports never see the change rests on them. The files are
kept in ``tests/proofs``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``bank_miter.sv``
     - The gated bank and the mutant on the same inputs, the two rules
       (parameters ``ACT_RULE`` and ``REFRESH_RULE``) and the comparison of
       the six outputs.
   * - ``register_enables.py``
     - Writes a copy of the bank with each clock gate as a register enable.
   * - ``bank_refresh_count_5_cleared_at_act.patch``
     - The mutation of channel survivor 102.
   * - ``bank_refresh_wait_rfc_at_refpb.patch``
     - The mutation of channel survivor 106 and top survivor 109.
   * - ``proofs.mk``
     - The targets, which also write the job file of each run for SBY.

``make power-bank-proofs`` copies the gated bank from
``build/power/source/rtl``, applies each patch to a copy of its own and
proves the miter with SBY (engine abc pdr, one core) in
``build/power/proofs``. The miter takes every input freely, resets
included, holds ``scan_en`` at 0 and asserts that all six outputs agree
from the first reset on. Both banks start in any state. The model checker
takes a single clock, so each clock gate is written as a register enable
that is set while the gate's enable or test enable is. A proof passes only
when the miter is proved. A counterexample, an undecided result, a missing
tool or a run longer than ``PROOF_TIMEOUT`` (900 s) prints a FAIL line, and
the target fails once every proof has run. ``make power-bank-proof-cases``
runs the miter where it must fail, and a case passes only with a
counterexample. The case of channel survivor 107 uses its lockstep patch
from ``tests/cases/mutants``. Neither target is part of
``signoff-checks-power`` or CI, and their results do not enter sign-off's
figures.

.. list-table::
   :header-rows: 1
   :widths: 44 18 14 24

   * - Run
     - Survivor
     - Rules
     - Result
   * - ``bank_refresh_count_5_cleared_at_act``
     - channel 102
     - both
     - proved, 42 to 254 s
   * - ``bank_refresh_wait_rfc_at_refpb``
     - channel 106, top 109
     - both
     - proved, 18 to 173 s
   * - ``bank_refresh_count_5_cleared_at_act_without_act_rule``
     - channel 102
     - REFpb only
     - counterexample at step 3
   * - ``bank_refresh_wait_rfc_at_refpb_without_refresh_rule``
     - channel 106, top 109
     - ACT only
     - counterexample at step 4
   * - ``bank_column_wait_bit_3_inverted``
     - channel 107
     - both
     - counterexample at step 3

The runs used SBY 0.68 and Yosys 0.69, while a sign-off build ran on the
same machine with 16 threads. The times are those of four runs of each
proof and a fifth of the second, and they rose with the load, which
averaged about 16 on the 15 cores during the slowest run. Every case ends
within a second. The first proofs, made on the same mutants with a
miter that was not kept, took 108 s and 5 s, and their REFpb case failed at
step 5. PDR does not return the shortest counterexample, and a bounded
check (smtbmc with Yices) finds the REFpb case of either miter at step 3.
With the patch of channel survivor 107 given in place of that of 102,
``make power-bank-proofs`` prints the line below and fails after the other
proof passes::

    FAIL bank_refresh_count_5_cleared_at_act (channel 102): counterexample at step 3, 0 s

Not checked
~~~~~~~~~~~

The arguments for channel survivor 21, ingress survivors 16, 93 and 97 and
top survivors 6 and 96 were made by reading the RTL and were not proved.
The proofs of channel survivors 102 and 106 and top survivor 109 hold only
under the row picker's two rules, which were not proved.
Channel survivors 104 and 107 are killed at the bank but also reach the
channel's ports, and the testbench sees neither. A bench run with an odd
T_RCD and row misses to bank 2 would be expected to catch 107 through tRCD.
No such run was made, and no bench patch was written for it.

Release 1.4
-----------

Release 1.4 changes only the top's RTL (``eco/metal.patch``), and its
partitions are release 1.3's, whose draws stand for it. The draw of
``sch_top_metal`` on the patched RTL and the bench of release 1.4 is that of
``sch_top_power``: the same 50 mutants, places and changes, caught 28 of 30
(1 equivalent) and 17 of 20 (5 equivalent), with the same survivors 6, 10,
92, 96 and 109, whose tests and arguments are those of Release 1.3 above.
Only the run that first caught two mutants differs (15 and 23, now caught
by ``id_exhaust`` and ``ordering`` where ``fairness`` caught them), because
the bench runs ``watermarks`` after ``fairness``. No mutant of the draw
lies in the watermark limit or the ``ID`` value. Those are covered instead
by ``make metal-bench-cases``, in which the bench must fail on release
1.3's RTL and on four wrong forms of the limit, and does.

Open
----

The ingress stays at exactly 26 of 30, the bar, because none of its four
survivors in the full draw can be shown at the ports. A later change to the
ingress RTL that moves the draw can leave it below the bar with no test to
add. The arguments above were made by reading the RTL and the mutated
netlist, and none was proved apart from the three proofs at the bank of
release 1.3, which hold under the row picker's two rules. Channel survivors 102 and 105 and top survivor
104 rest on the invariant that ``act_wait`` is never below ``refresh_wait``,
which the check's proof of about a minute does not find.

The read-turn check allows six cycles from the read on the link to the turn.
The Scheduling rules give no cycle for the turn, so this margin comes from the
pipeline table, and a later pipeline change can move it.
