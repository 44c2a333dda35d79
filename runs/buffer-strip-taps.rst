Taps under the SRAM buffer strip
================================

After the channel was synthesized again (21,814 cells in place of 23,740), its
layout stopped in detailed placement:

.. code-block:: text

   [WARNING DPL-0004] Placed in rows check failed (14).
    TAP_TAPCELL_ROW_333_1_1082
   [WARNING DPL-9532] 14 of them are fixed and lie under a placement blockage, first TAP_TAPCELL_ROW_333_1_1082. Make the blockage -soft, or leave these cells out of it.
   [ERROR DPL-0033] detailed placement checks failed during check placement.

Cause
-----

The smaller netlist gave a smaller die (70.416 by 99.360 um, 6,996 um2
against 7,614 um2), and the tap column at x = 50.976 um came to lie inside the partial
blockage that keeps room for hold buffers west of the payload SRAM (49.090 to
53.410 um, rows beside the SRAM). The strip was sized to stop short of the
row-end taps only, so any other tap column that moves into it stops the
stage.

Fix
---

The strip is now created after the taps, and is cut one site clear of every
tap column that crosses it. For this outline it became two strips, 49.090 to
50.922 um and 51.138 to 53.410 um, at the same 50% density. The ingress
strips are built the same way.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Taps under a blockage
     - SS setup (ps)
     - FF hold (ps)
     - Router violations
   * - before
     - detailed placement
     - 14
     -
     -
     -
   * - after
     - final and GDS
     - 0
     - 12.7
     - 13.8
     - 0

The strip lost 0.216 um of its 4.32 um width. No hold repair near the SRAM
was compared between the two outlines.
