Repeatability of the layout runs
================================

Placement slack of the same level had been seen to differ between runs that
were thought identical. The candidates were changed inputs, the thread count
and non-determinism in timing-driven placement and repair.

Method
------

The channel's netlist and constraints were copied aside, and the whole flow
(floorplan to fill) was run from them five times into separate folders, at
8, 8, 4, 1 and 12 threads for placement and at 8, 8 and 4 threads for the
tree, route and fill stages. Each DEF was compared by sha256 with its header
line left out.

Results
-------

.. list-table::
   :header-rows: 1

   * - Threads
     - ``2_global_place``
     - ``3_place``
     - ``final``
     - Worst slack at placement
     - SS setup and FF hold after routing
   * - 8
     - 0aa69f4fd28d
     - 0646eefd444f
     - 30df1cf30129
     - 67.9 ps
     - 26.2 ps, 13.2 ps
   * - 8
     - 0aa69f4fd28d
     - 0646eefd444f
     - 30df1cf30129
     - 67.9 ps
     - 26.2 ps, 13.2 ps
   * - 4
     - 0aa69f4fd28d
     - 0646eefd444f
     - 30df1cf30129
     - 67.9 ps
     - 26.2 ps, 13.2 ps
   * - 1
     - 0aa69f4fd28d
     - 0646eefd444f
     - not run
     - 67.9 ps
     -
   * - 12
     - 0aa69f4fd28d
     - 0646eefd444f
     - not run
     - 67.9 ps
     -

Every run gave the same layout, so neither the thread count nor the timing
engine changed the result for this block. The differences seen before came
from the inputs. The synthesized netlists and the constraints were being
rewritten while the layout was run: the channel's placement reported 31,203
instances in one run and 30,875 in a later one of the same make target, and
the channel's constraints moved the ``cfg_*`` input delay from 40% to 65% of
the period during this work. Those two runs also differed in thread count (6
and 8), but the runs above show that the count alone changes nothing here. The stage stamps hash every input, the thread
count included, so a rerun of a stage means that one of them changed.

Not checked: the top and the ingress, and thread counts above 12. Exact
repetition is only assured at one thread count, so the flow keeps the count
at 8 and records it in every stamp.
