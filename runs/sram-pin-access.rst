SRAM pins off their tracks
==========================

The first detailed route of ``sch_channel`` stopped before its first
iteration:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_payload.u_macro/rd_out[0] (fakeram7_64x28).

All 65 signal pins of the SRAM had no access point.

Global routing had passed with 13.0 ps of setup slack at the repair period and
15.0 ps of hold slack, so the stop was not a timing problem.

Cause
-----

The payload SRAM was placed with its top edge flush with the core at
109.08 um, so its origin lay at 103.08 um. Its pins sit 0.060 um above a
multiple of the 0.048 um M4 pitch, and M4 tracks start at 0.012 um, so every
pin centre fell half a pitch between two tracks. The ORT SRAMs of the ingress
were not affected, because their origin (5.52 um) happens to be a multiple of
the pitch.

Fix
---

``place_block_macro`` now moves a macro down to the nearest height at which
its horizontal pins lie on their tracks, and the channel places its SRAM with
it. The SRAM moved down by 0.024 um and stays flush with the east edge of the
core, which the floorplan check accepts.

.. list-table::
   :header-rows: 1

   * - Run
     - SRAM origin y
     - Pins without access
     - Router violations at the end
   * - before
     - 103.080 um
     - 65
     - not routed
   * - after
     - 103.056 um
     - 0
     - 0 (3,576 after the first iteration)
