Flat timing across the levels
=============================

Sign-off times the top against the partitions' timing views, so paths inside
a partition and the partitions' registers against the top's clock tree are
judged only at each level alone. ``make -f timing.mk flat-timing`` links the
final netlist of every level as sign-off wrote it, reads each level's
extracted SPEF (the four channels and the ingress by ``-path``), and times
the top's constraints in OpenSTA, one session for each mode and corner. Port
budgets then count from the mean clock arrival of every register in the
chip. The SRAMs get the 10% derate of a typical-only view, as in the
partitions' own constraints. The target fails on a negative worst slack in
any region and prints a line starting with ``FAIL`` that names the run and
the region.

Inputs
------

The figures below come from the passing sign-off runs of ``sch_channel`` and
``sch_top`` at commit 006a6d8 and of ``sch_ingress`` at commit 1c8f870. The
two commits hold identical RTL and layouts, so all three levels are one
build. Each sign-off run extracts its SPEF once and writes the same file for
every corner, so the FF sessions use the same parasitics as the SS sessions.

Results
-------

Setup is at SS and hold at FF. Every region passed in both modes, with no
failing endpoint.

.. list-table:: Worst slack (ps)
   :header-rows: 1

   * - Region
     - Functional setup
     - Functional hold
     - Shift setup
     - Shift hold
   * - top
     - 102.9
     - 11.3
     - 460.4
     - 17.7
   * - ``u_channel0`` to ``u_channel3``
     - 73.8
     - 8.6
     - 4,540.5
     - 8.6
   * - ``u_ingress``
     - 87.9
     - 13.4
     - 4,540.6
     - 15.0

The shift setup figure of the channels is the worst of the four copies
(4,540.5 to 4,597.2 ps), which differ only in their port paths. The other
channel figures are the same in all four.

In the channels and the top, the worst hold path is the one found at the
level alone. In the channels it runs from ``u_refresh.forced[11]`` to
``u_refresh.owed[14]`` (8.6 ps in both). In the top it runs from
``scan_in[22]`` to ``u_regs.axi_rdata[23]`` (11.3 ps in both). The ingress's own worst hold path
starts at the ``cpl_ready`` port with the budget's minimum input delay of 0
(10.7 ps). Flat, that port is driven through the top, and the ingress's worst
hold is 13.4 ps.

The partitions' own worst setup paths are port paths against their budgets
(29.7 ps from ``cfg_t_rc[1]`` in the channel, 48.4 ps to ``wba_tag[1]`` in the
ingress). Flat, the real port paths are shorter than the budgets, and the
worst channel path is internal, from ``u_queue.entry_free[21]`` to
``u_refresh.owed_count[62]`` (73.8 ps).

880 MHz revision
----------------

``make -f timing.mk flat-timing-880`` does the same on the revision's
sign-off runs (``sch_channel_880``, ``sch_ingress_880`` and the first whole
run of ``sch_top_880``, on the same layouts as the passing one), with the
top's functional constraints at 1136.36 ps. Every region passed.

.. list-table:: Worst slack of the revision (ps)
   :header-rows: 1

   * - Region
     - Functional setup
     - Functional hold
     - Shift setup
     - Shift hold
   * - top
     - 62.7
     - 19.8
     - 460.4
     - 19.9
   * - ``u_channel0`` to ``u_channel3``
     - 33.9
     - 16.4
     - 4,540.5
     - 16.4
   * - ``u_ingress``
     - 47.8
     - 14.5
     - 4,540.6
     - 15.3

The ECO round's hold buffers lifted the channels' worst hold from 8.6 to
16.4 ps, flat as alone.

Notes
-----

* The top's constraints derate the partitions' timing views, which a flat
  netlist does not have, so those two lines match nothing here and warn.
* The flat chip is read with the top's ``BUFx2`` driving cell on the clock
  ports, as in the top's sign-off.
* Each session took two to five minutes at two threads. The functional
  sessions are the longer ones.
