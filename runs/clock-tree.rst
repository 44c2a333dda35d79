Clock tree insertion and skew
=============================

``make -f timing.mk clock-tree`` measures the clock arrival at every
register clock pin and SRAM clock pin of the routed design, at SS and FF in
the functional mode. It reads the final netlist and extracted SPEF of each
level's sign-off run into OpenSTA with propagated clocks, once for each
partition alone and once for the flat chip linked as in the flat timing. The
arrival of a pin is the rising edge midway between its early and late
arrival, as in the layout flow's mean figure. The pins are grouped, and each
group gets its count, minimum, mean and maximum arrival, and its skew
(maximum less minimum).

.. list-table:: Groups
   :header-rows: 1

   * - Scope
     - Group
     - Pins
   * - ``sch_channel``, ``sch_ingress`` alone
     - ``registers``
     - every flop of the block
   * -
     - ``srams``
     - the SRAM clock pins of the block
   * - flat chip
     - ``top clk``
     - the top's own flops on ``clk``
   * -
     - ``top cfg_clk``
     - the top's own flops on ``cfg_clk``
   * -
     - ``u_channel0 registers`` to ``u_ingress registers``
     - the flops of each partition instance
   * -
     - ``u_channel0 srams`` to ``u_ingress srams``
     - the SRAM clock pins of each partition instance

Clock gates are not counted as sinks, while the flops behind them are. A
partition alone is read with its constraints but without their
``set_driving_cell`` lines, so its clock port is ideal. That is how its
timing views are written, and the top adds the view's own mean arrival to
the arrival at the partition's clock pin. The flat chip is read with the
top's constraints as they stand, with the ``BUFx2`` driver on the clock
ports, as in sign-off and the flat timing.

The results are written to ``build/clock/SS.tsv`` and ``build/clock/FF.tsv``,
with every pin's arrival in ``build/clock/<scope>_<corner>.pins.tsv``. The
check exits non-zero with a line starting with ``FAIL`` for every limit that
is missed, and also when an input file is missing, a group is empty, a pin
has no clock arrival or a figure cannot be parsed.

Limits
------

Every limit is applied at SS and at FF.

.. list-table::
   :header-rows: 1

   * - Limit
     - Figure
     - Bound
   * - (a)
     - mean of ``sch_ingress`` against mean of ``sch_channel``, each alone
     - ±8 ps
   * - (b)
     - mean of each partition instance against mean of ``top clk``
     - ±30 ps
   * - (c)
     - mean of ``top cfg_clk`` against mean of ``top clk``
     - ±30 ps
   * - (d)
     - earliest SRAM clock pin against the earliest flop of the same block
     - no more than 8 ps earlier

(a) A partition's port budgets count from its own mean arrival with a
minimum delay of 0, so its hold checks at the ports assume that the
neighbouring partition is clocked exactly with it. The only allowance for the
ingress and a channel being clocked apart is the 8 ps hold uncertainty. The
top corrects each partition pin only in whole buffers of 14 to 20 ps, so the
blocks must match by themselves.

(b) The top's port budgets count from the mean arrival of its registers, and
sign-off holds registers on port paths within 30 ps of the mean that their
budgets count from. A partition whose mean is off by more than 30 ps places
its port registers outside that window as a group. This is a necessary
condition only, and the paths themselves are judged by the flat timing.

(c) The ``cfg_clk`` registers drive the register bus into the channels,
whose ``cfg_*`` inputs are timed on ``clk`` from the mean arrival with no
exception, so the same 30 ps applies. The specification asks for ``cfg_clk``
to be balanced to the ``clk`` arrival at the register block, but all 187
registers of ``u_regs`` are on ``cfg_clk``. The top's own ``clk`` registers
therefore stand for it, as in the layout flow.

(d) An SRAM hung on a register leaf sees the arrival of that leaf, which lies
inside the spread of the block's registers. An SRAM on a tree of its own
would lead them by most of the tree's depth. The allowance below the earliest
register is the 8 ps hold uncertainty.

Skew is reported without a bound. The paths inside every group are timed
with propagated clocks at each level, so skew is already part of each
level's setup and hold slack, and the budgets set no figure for it.

Results
-------

Every limit passed at both corners.

.. list-table:: Each partition alone (ps)
   :header-rows: 1

   * - Group
     - Pins
     - SS min
     - SS mean
     - SS max
     - SS skew
     - FF min
     - FF mean
     - FF max
     - FF skew
   * - ``sch_channel`` registers
     - 4,000
     - 173.9
     - 191.6
     - 207.6
     - 33.7
     - 104.7
     - 113.9
     - 124.7
     - 20.1
   * - ``sch_channel`` SRAM
     - 1
     - 211.6
     - 211.6
     - 211.6
     - 0.0
     - 128.5
     - 128.5
     - 128.5
     - 0.0
   * - ``sch_ingress`` registers
     - 3,343
     - 189.3
     - 199.3
     - 215.7
     - 26.4
     - 109.1
     - 118.1
     - 129.2
     - 20.1
   * - ``sch_ingress`` SRAMs
     - 2
     - 207.7
     - 210.8
     - 214.0
     - 6.2
     - 125.2
     - 128.5
     - 131.8
     - 6.6

.. list-table:: Flat chip (ps)
   :header-rows: 1

   * - Group
     - Pins
     - SS min
     - SS mean
     - SS max
     - SS skew
     - FF min
     - FF mean
     - FF max
     - FF skew
   * - ``top clk``
     - 790
     - 371.9
     - 379.8
     - 385.2
     - 13.3
     - 222.8
     - 226.2
     - 229.1
     - 6.4
   * - ``top cfg_clk``
     - 189
     - 371.9
     - 375.4
     - 377.0
     - 5.1
     - 218.3
     - 221.2
     - 222.9
     - 4.6
   * - ``u_channel0`` registers
     - 4,000
     - 361.8
     - 379.6
     - 395.5
     - 33.7
     - 217.8
     - 227.1
     - 237.9
     - 20.1
   * - ``u_channel1`` registers
     - 4,000
     - 377.3
     - 395.0
     - 411.0
     - 33.7
     - 221.3
     - 230.5
     - 241.3
     - 20.1
   * - ``u_channel2`` registers
     - 4,000
     - 375.7
     - 393.5
     - 409.4
     - 33.7
     - 219.9
     - 229.2
     - 240.0
     - 20.1
   * - ``u_channel3`` registers
     - 4,000
     - 373.7
     - 391.4
     - 407.3
     - 33.7
     - 218.4
     - 227.7
     - 238.5
     - 20.1
   * - ``u_ingress`` registers
     - 3,343
     - 365.8
     - 375.8
     - 392.2
     - 26.4
     - 210.3
     - 219.3
     - 230.4
     - 20.1
   * - ``u_channel0`` to ``u_channel3`` SRAM
     - 1 each
     - 399.6 to 415.0
     -
     -
     -
     - 241.6 to 245.1
     -
     -
     -
   * - ``u_ingress`` SRAMs
     - 2
     - 384.2
     - 387.4
     - 390.5
     - 6.2
     - 226.4
     - 229.7
     - 233.0
     - 6.6

.. list-table:: Limits (ps)
   :header-rows: 1

   * - Limit
     - SS
     - FF
     - Bound
   * - (a) ``sch_ingress`` against ``sch_channel``
     - +7.7
     - +4.2
     - ±8
   * - (b) ``u_channel0`` to ``u_channel3`` against ``top clk``
     - −0.2 to +15.2
     - +0.9 to +4.3
     - ±30
   * - (b) ``u_ingress`` against ``top clk``
     - −4.0
     - −6.9
     - ±30
   * - (c) ``top cfg_clk`` against ``top clk``
     - −4.4
     - −5.0
     - ±30
   * - (d) SRAMs against the earliest register
     - +18.4 to +37.8
     - +16.1 to +23.8
     - −8 or more

Limit (a) passed at SS by only 0.3 ps. The ingress is padded to the channel
at the tree stage on placement estimates, where the all-levels run left the
two 2.7 ps apart. The routed views carry 192.1 ps for the channel and
199.7 ps for the ingress at SS, close to the figures above, so the gap opens
during routing. The latest partition, ``u_channel1``, sits 15.2 ps after the
top's registers at SS, a little more than the 10 to 14 ps that the top's
whole-buffer adjustment left in the clock balance record. Every SRAM clock
pin comes after the earliest register of its block, and the channel's SRAM
is the latest clock pin of the channel. The skew inside every partition is
the same alone and flat, because the flat chip reads the same SPEF.

The 880 MHz revision (``make -f timing.mk clock-tree-880``, on the
revision's sign-off runs at commit 4b826a9) gave every figure within 0.1 ps
of these and passed every limit, since its ECO round held the clock nets and
clock pins.

Bad inputs
----------

``make -f timing.mk check-cases-timing`` runs these cases. A case passes only
when the check fails and prints the message that names the fault. The edits
in ``tests/cases/clock_tree/`` and ``tests/cases/flat_timing/`` are sourced
after the design and constraints are loaded. The cases need the sign-off
outputs, so they run outside CI.

.. list-table::
   :header-rows: 1

   * - Case
     - Fault
     - Printed
   * - ``clock_tree_missing_netlist``
     - a sign-off folder that does not exist
     - ``FAIL sch_channel SS: missing build/flat_cases/absent/sch_channel/layout/final.v``
   * - ``clock_tree_garbled``
     - a mean written as ``395.0ps`` in a copy of the SS results
     - ``FAIL SS u_channel1 registers: cannot parse 395.0ps in ...``
   * - ``clock_tree_cfg_clk_late``
     - the ``top cfg_clk`` group 60 ps later in a copy of the SS results
     - ``FAIL SS top cfg_clk mean against top clk: 435.4 ps against 379.8 ps, +55.6 ps (limit +/-30 ps)``
   * - ``clock_tree_sram_early``
     - the channel SRAM 100 ps earlier in a copy of the SS results
     - ``FAIL SS sch_channel srams earliest against earliest register: 111.6 ps against 173.9 ps, -62.3 ps (limit -8 ps)``
   * - ``clock_tree_sram_clock_detached``
     - channel SRAM clock pin disconnected
     - ``FAIL sch_channel SS: u_payload.u_macro/clk is reached by 0 clocks``
   * - ``clock_tree_sram_missing``
     - channel SRAM deleted
     - ``FAIL sch_channel SS: no clock pins in group srams``
   * - ``clock_tree_ingress_root_late``
     - 60 ps more in the first cell behind the ingress clock port, alone
     - ``FAIL SS sch_ingress registers mean against sch_channel: 259.3 ps against 191.6 ps, +67.7 ps (limit +/-8 ps)``
   * - ``clock_tree_channel2_pin_late``
     - 60 ps more in the first cell behind ``u_channel2/clk``, flat
     - ``FAIL SS u_channel2 registers mean against top clk: 453.5 ps against 379.8 ps, +73.7 ps (limit +/-30 ps)``
   * - ``flat_timing_ingress_pin_late``
     - 60 ps more in the first cell behind ``u_ingress/clk``, flat, functional FF
     - ``FAIL func_FF hold: u_ingress worst -44.5 ps, 42 failing endpoints``

The ingress case measures the two partitions only, so it also reports the
missing flat results. The flat timing case shows the hazard that limit (b)
guards against. With the ingress registers 60 ps late, 42 endpoints in the
ingress lose hold (−1,549.8 ps in total), on paths from the request link
ports such as ``req_addr[24]``, while every other region keeps its slack.

Not checked
-----------

* Limits (c) and (d) are seen to fail only on edited copies of the results,
  not on an edited design.
* The shift mode and the TT corner are not measured. The tree is the same in
  shift, with the clock gates held open by ``scan_en``.
* The spread of the port registers about their own partition's mean is left
  to sign-off, which checks it at each level.
* The SS and FF sessions read the same SPEF, because each sign-off run
  extracts once for every corner.
