All levels to GDS
=================

Every level was taken from its synthesized netlist through the tree, global
and detailed routing and fill to a merged GDS, the partitions first and the
top from their routed views, with ``make -f tools/layout.mk layout`` at 8
threads. Detailed routing ended without a violation at every level, and the
router's check after fill found none either. ASAP7's technology LEF has no
antenna rules, so the antenna check found nothing to judge.

Results
-------

Setup is at SS and hold at FF, both on extracted wires with propagated clocks
and the sign-off period. The 880 MHz column is the same layout timed against
the revision's 1136.36 ps, which is what the flow repairs to.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (ps)
     - Setup at 880 MHz (ps)
     - Hold (ps)
     - TNS (ps)
     - Overflow (tracks)
     - Router violations
     - Die (um2)
     - Utilization
   * - ``sch_channel``
     - 26.2
     - 12.1
     - 13.2
     - 0
     - 3
     - 0
     - 7,614
     - 56.4%
   * - ``sch_ingress``
     - 39.4
     - 29.4
     - 10.6
     - 0
     - 0
     - 0
     - 6,614
     - 56.1%
   * - ``sch_top``
     - 60.1
     - 20.0
     - 9.6
     - 0
     - 1
     - 0
     - 57,853
     - 67.6%

The top's figures rest on the partitions' timing views and on the SRAMs'
typical-only Liberty, so they are estimates. The overflow counts tracks over
the global router's derated capacity (80% of each layer's tracks). The router
stops by itself on an edge that is short of real tracks, and the few edges
over the derated figure are recorded and not treated as a failure.

The channel's quick sign-off run (slack and electrical) passed and agreed
with the flow's own report within 0.5 ps:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 101 s
   PASS  slack        36 of 36 items passed, 102 s
   figures: period_ns=1.1765 setup_slack_ns=0.026672 hold_slack_ns=0.013481

Its worst setup path runs from ``cfg_t_refi[0]`` to ``refi_hold[6]``, and its
worst hold path is a scan path into ``u_queue.entry_dep[773]``.

The same run on the ingress also passed, with 53.4 ps of setup slack and
6.6 ps of hold slack. Its worst hold path, from ``scan_in[2]`` into
``u_table.g_bank[1].u_free.free_bits[20]``, reads 10.6 ps in the flow's own
report, so sign-off sees that port 4 ps worse than the flow does.

Notes
-----

* The channel needed 1,080 hold buffers at the tree stage (2.2% of cell
  area), led by the SRAM's 50 ps hold on ``wd_in``.
* The top adds 614 hold buffers at global route, mostly on the
  ``perf_clear`` broadcast between the clocks.
* Not run here: sign-off of the top, and drc, lvs, power and drop at any
  level.
