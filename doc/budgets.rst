Port budgets
============

Every net between two partitions runs from a port register in one partition,
through the top's wire and repeaters, to a port register in the other. Each
partition is constrained alone, so the cycle of such a net is split into three
shares, and each partition's constraints state its own share as a port delay
on ``clk``. The longest net is the register bus, about 260 um from the top's
register block to channel 3, and it sets the split.

Derivation
----------

Figures are for the slow corner (SS, 0.63 V, 100 C) with LVT cells, from the
PDK's Liberty, and are derated by 5%. The top's wire is taken at the platform's
signal RC (0.173 fF and 32 ohm per um) in five segments of 52 um, each driven
by a ``BUFx4_ASAP7_75t_L``.

.. list-table::
   :header-rows: 1

   * - Part of the net
     - Share
     - Budget
     - Need
   * - launching partition, clock to pin
     - 25%
     - 0.25 × 1176.5 − 35 = 259 ps
     - (47 + 44) × 1.05 = 96 ps
   * - top, pin to pin
     - 40%
     - 0.40 × 1176.5 = 471 ps
     - (4 × 47 + 5 × 8) × 1.05 = 239 ps
   * - capturing partition, pin to setup
     - 35%
     - 0.35 × 1176.5 − 35 = 377 ps
     - (26 + 9) × 1.05 = 37 ps

The 47 ps terms are the flop's clock to output and each repeater, 44 ps the
partition's output buffer, 8 ps the RC of one segment, 26 ps the input buffer
and 9 ps the flop's setup time. The 35 ps is the setup uncertainty.

The budgets therefore become these port delays in the partitions' functional
constraints:

.. list-table::
   :header-rows: 1

   * - Ports
     - Delay
     - Value
   * - every input but ``rst_n``
     - input delay 65%
     - 764.7 ps
   * - ``rst_n``
     - input delay 40%
     - 470.6 ps
   * - every output
     - output delay 75%
     - 882.4 ps

Both delays count from the mean clock arrival at the partition's registers,
and the minimum delays are 0. In the shift mode every port of every level is
at 50% of the 10 ns period.

Reset and register fields
-------------------------

The partitions' ``rst_n`` comes from the last register of the top's reset
pipeline and reaches every register of the partition, through a buffer tree of
about five levels that the layout builds. It must therefore arrive by 40% of
the period, which leaves the partition 60% for the tree and the reset gates.
The top's side of that net needs (47 + 44) × 1.05 + 239 = 335 ps against
0.40 × 1176.5 = 471 ps.

The channel's ``cfg_*`` inputs come from ``cfg_clk`` registers in the top.
Because ``cfg_clk`` rises with every second edge of ``clk``, a path from them
to the channel is an ordinary single-cycle ``clk`` path, and the channel times
the inputs on ``clk`` with the common budget and no exception. The top's side
of the register bus takes 30 ps more than the other nets, for the allowed skew
between the ``clk`` and ``cfg_clk`` ports.

Top-level ports
---------------

The top's port budgets are the specification's shares of the clock of each
interface, which the locked limits also hold. The ``cfg_clk`` ports (AXI4-Lite,
and scan chains 22 and 23) count their share from ``cfg_clk``, the others from
``clk``. Each share is both the input delay and the output delay of its ports.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Share
   * - request link
     - ``req_*``, ``req_credit``
     - ``clk``
     - 50%
   * - completion link
     - ``cpl_*``
     - ``clk``
     - 45%
   * - write-buffer allocation
     - ``wba_*``
     - ``clk``
     - 45%
   * - DFI command
     - ``dfi<c>_*``
     - ``clk``
     - 40%
   * - AXI4-Lite
     - ``axi_*``
     - ``cfg_clk``
     - 40%
   * - scan chains 0 to 21
     - ``scan_in[21:0]``, ``scan_out[21:0]``
     - ``clk``
     - 50%
   * - scan chains 22 and 23
     - ``scan_in[23:22]``, ``scan_out[23:22]``
     - ``cfg_clk``
     - 50%

The skew between the two clock ports is modelled as 30 ps of extra
uncertainty on the paths between the clocks (65 ps setup, 38 ps hold). The
asynchronous resets carry no port delay. Their wire to the first synchronizer
stage is bounded to half a ``clk`` period (588 ps), and they have no hold
check. The partitions' abstracts are timing models without variation of their
own, so the top derates their arcs by 10% each way instead of 5%.

Margin for the second revision
------------------------------

The functional constraints of every level take their ``clk`` period from the
Tcl variable ``sch_repair_clk_period`` when it is set, and from 1176.47 ps
otherwise. Every port delay and ``cfg_clk`` follow that period, so reading
the constraints with the variable at 1136.36 ps gives exactly the setup margin
of the 880 MHz revision for each clock and interface. The layout flow sets it
for timing repair only, and must unset it before any report that is compared
with sign-off. Sign-off never sets it.
