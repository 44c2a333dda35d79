Reset tests across the clock domains
====================================

The testbench gained a test ``reset_paths``, two ``min_resets`` runs from a
random start state and a way to run two tests in one run. Sign-off allows
twelve bench runs, and the list already had twelve, so ``+then=NAME`` runs a
second test after the first one ends. The second test starts from both resets
held for twelve cycles, with the random streams that a run of its own would
have, and its watchdog counts from its own start. The list is now:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
   * - ``test=hit_latency,then=registers``
     - two runs joined
   * - ``test=clk_reset,then=cfg_reset``
     - two runs joined
   * - ``test=min_resets``
     - unchanged, from a start state of zeros
   * - ``test=min_resets,then=reset_paths,verilator+rand+reset+2,verilator+seed+7``
     - new, random start state of seed 7, then the sweep
   * - ``test=min_resets,verilator+rand+reset+2,verilator+seed+11``
     - new, random start state of seed 11

Random start state
------------------

Verilator starts every register at zero unless the run asks for
``+verilator+rand+reset+2``. The bench as sign-off builds it uses
``--x-initial unique``, so the run argument takes effect. Every run now prints
the state of a few registered outputs before the first clock edge, and fails
if the run asked for a random start and all of them are zero:

.. code-block:: text

   start state: axi_rdata 00000000 cpl_tag 000 wba_tag 000 dfi0_row_addr 0000 dfi1_row_addr 0000 dfi0_sb_tag 000
   start state: axi_rdata cc829d87 cpl_tag 109 wba_tag 1aa dfi0_row_addr 1331 dfi1_row_addr 2371 dfi0_sb_tag f85
   start state: axi_rdata 91580ef6 cpl_tag 447 wba_tag ac7 dfi0_row_addr 0443 dfi1_row_addr 1d74 dfi0_sb_tag 6b5

The lines are from the zero start and from seeds 7 and 11. A later
``+verilator+rand+reset+0`` on the seed-11 run gives zeros, and the run then
fails with "a random start state was asked for, and every register shown
starts at zero". The gate-level runs add their own start arguments after the
run's, so they keep their three random starts and the one of all ones. The
bench's own state was already set explicitly, and the new variables are
declared with their values.

The two paths
-------------

The cycle counts were taken from ``sch_regs``, ``sch_perf`` and ``sch_top``.
Edge e is the ``cfg_clk`` edge that takes the transfer, and the other numbers
are ``clk`` edges after it.

.. list-table::
   :header-rows: 1

   * - Path
     - Edge
     - Event
   * - register write
     - e
     - ``axi_awvalid`` and ``axi_wvalid`` taken
   * -
     - e + 2
     - field written, ``axi_bvalid`` raised
   * -
     - e + 3
     - channels' input registers take the field (3 cycles into ``clk``)
   * -
     - e + 4
     - response taken with ``axi_bready`` high
   * - counter read
     - e
     - ``axi_arvalid`` taken, read address registered
   * -
     - e + 2
     - ``axi_rdata`` captured from the counter, which was last updated at
       e + 1, ``axi_rvalid`` raised
   * -
     - e + 4
     - response taken with ``axi_rready`` high

A pin of ``rst_n`` first sampled low at edge A resets the partitions and the
counters at A + 3. A pin of ``cfg_rst_n`` first sampled low at a ``cfg_clk``
edge L resets the register block at L + 4 in ``clk`` edges.

What reset_paths does
---------------------

For each path and each kind of reset (``rst_n`` alone, ``cfg_rst_n`` alone,
both), the pin is first sampled at every ``clk`` edge from e - 8 to e + 4, and
held low for the minimum of 8 ``clk`` cycles (4 of ``cfg_clk``). The block
therefore takes the ``clk`` reset at every edge from e - 5 to e + 7 and the
``cfg_clk`` reset at every ``cfg_clk`` edge from e - 4 to e + 8. That is 78
cases. The AXI4-Lite master goes on through the cycles in which the reset is
still synchronized and drops its transfer at the edge at which the block is
reset, so transfers in the void cycles occur too.

Each case checks the outcome that the Interface now states (Clocks and
resets):

- The write path alternates ``T_RCD`` between 25 and 38. After ``rst_n``
  alone it must read the new value, and after a ``cfg_clk`` reset the
  default 16. A row miss on channel 0 then must wait exactly the value read
  from ACT to RD, which shows that the channels' copy agrees with the
  register.
- The read path reads ``CH0_RD`` under a stream of reads on channel 0. A
  value read must lie between the RD commands seen four cycles before the
  capture edge and those seen at it, or be 0 where the ``clk`` domain was
  reset. Once the channel is idle the counter must equal the RD commands
  seen since the last ``clk``-domain reset.
- A monitor on every ``cfg_clk`` edge fails a response with no transfer
  outstanding, a second address or data taken before the response, and any
  ready or valid output from the first reset edge until the first edge out of
  reset. After each case no transfer may still be open.

Three more cases write and read ``T_RCD`` together in the first cycle after
each kind of reset, and send a request to channel 0 bank 3. All three of AW,
W and AR must be taken at that edge (edge 3 of the release), the read must
return the old value, the request must go in the cycle after the first
credit, and its ACT to RD must show the new value. After ``cfg_rst_n`` alone
the request is sent beside the write and may still meet the old value.

The test prints one line for each path and kind, and one for each first
access:

.. code-block:: text

   write path, rst_n alone: 13 offsets, 13 answered, 0 cut by the reset (0 of them taken by the block), T_RCD new 13, default 0
   write path, cfg_rst_n alone: 13 offsets, 4 answered, 9 cut by the reset (4 of them taken by the block), T_RCD new 0, default 13
   write path, both resets: 13 offsets, 4 answered, 9 cut by the reset (4 of them taken by the block), T_RCD new 0, default 13
   read path, rst_n alone: 13 offsets, 13 answered, 0 cut by the reset (0 of them taken by the block), a count 6, the reset value 7
   read path, cfg_rst_n alone: 13 offsets, 4 answered, 9 cut by the reset (4 of them taken by the block), a count 4, the reset value 0
   read path, both resets: 13 offsets, 4 answered, 9 cut by the reset (4 of them taken by the block), a count 4, the reset value 0
   first access after rst_n alone: AW, W and AR taken at     clk edge 3 of the release, the read returns 16, the request sent in cycle 24344, the first credit at edge 4, 25 cycles from its ACT to RD
   first access after cfg_rst_n alone: AW, W and AR taken at cfg_clk edge 3 of the release, the read returns 16, the request sent in cycle 24742, the cycle after the write, 38 cycles from its ACT to RD
   first access after both resets: AW, W and AR taken at cfg_clk edge 3 of the release, the read returns 16, the request sent in cycle 24959, the first credit at edge 4, 25 cycles from its ACT to RD

The test takes 23 us of simulated time (about 2 s), and its run with
``min_resets`` in front 30 us (3.4 s).

Bad inputs
----------

Each new check was seen to fail on a patched copy of the RTL built outside
the work tree. The patches are kept in ``tests/cases/reset_paths/``.

.. list-table::
   :header-rows: 1

   * - Case
     - First message
   * - ``channel_timing_loaded_on_change.patch``: the channel loads
       ``T_RCD`` only when it changes and takes the default under ``rst_n``
     - the channel waits 16 cycles from ACT to RD, T_RCD reads 25
   * - ``regs_ready_one_edge_late.patch``: the ready outputs rise one
       ``cfg_clk`` edge late after reset
     - AW, W and AR not all taken at edge 3, the first that the port takes
   * - ``regs_write_answered_twice.patch``: a taken write is never cleared
     - axi_bvalid with no write outstanding
   * - ``+verilator+rand+reset+0`` after the random start argument
     - a random start state was asked for, and every register shown starts
       at zero

The late ready outputs pass ``cfg_reset`` and ``min_resets``, which read in
the first cycle but do not check that the port took the read there.

Results
-------

No design fault was found. Sign-off runs:

.. list-table::
   :header-rows: 1

   * - Run
     - Output
     - Result
   * - ``--only design,bench``
     - ``build/h_reset_bench``
     - PASS, 16 of 16 items, 14.6 s of simulation over the twelve runs
   * - ``--only design,bench,gatesim``
     - ``build/h_reset_gates``
     - PASS, gatesim 24 of 24 items

Both were also seen to fail. With ``+verilator+rand+reset+0`` added to the
seed-11 run, the bench run (``build/h_reset_bench_broken``) failed that run
on the start-state check. With the bench's expected outcome of ``rst_n``
alone changed to the old value for one run, the gate-level run
(``build/h_reset_gates_broken``) failed the sweep on the RTL and on both
netlists from every start ("T_RCD reads 38, expected 25 (written 38)").
Both edits were taken out again.

Not covered
-----------

The sweep uses one field (``T_RCD``) and one counter (``CH0_RD``), and a
fixed write of address and data together. The master drops its transfer
at the block's reset edge and never earlier or later within the void cycles,
and the sweep runs only at 850 MHz. Reading the channels' copy through
ACT to RD covers channel 0 only. ``+then`` adds two chained runs in which
the second test no longer starts from power-up, and a later test added to
the list needs a chain as well, since the list is at the limit of twelve.
The bad-input cases are not run by ``make ci``.
