First sign-off of every level
=============================

Each level was synthesized and laid out again and then run whole through
sign-off, the channel first, then the ingress, then the top. The first round
failed on configuration and view faults more than on the layouts, which met
timing, routing, DRC and LVS at both partitions from the start.

First round
-----------

.. code-block:: text

   SIGNOFF FAIL sch_channel (not signed off): 20 passed; failed: bench, coverage, mutants, gatesim, structure, power, ir, record
   FAIL  structure    5 of 6 items passed, 25 s
           fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": cfg_wm_high[5], cfg_wm_low[5]
   ERROR bench        0 of 1 items passed, 80 s
           error run: the bench does not build: %Error: tb/sch_tb.sv:111:3: Reference to 'timing_t' before declaration (IEEE 1800-2023 6.18)

   FAIL  structure    5 of 6 items passed, 22 s
           fail unread_input: 16 unread inputs not listed under [[allow]] what = "unread_input": req_addr[0], req_addr[1], req_addr[2], req_addr[31], req_addr[32] and 11 more

   ERROR slack        0 of 1 items passed, 9 s
           error run: corner TT: there is no file build/sch_channel/abstract/sch_channel_tt.lib

Causes and fixes
----------------

Unread inputs. Both are unread by design. The channel compares the write
count with only the five low bits of ``cfg_wm_high`` and ``cfg_wm_low``,
since watermarks above the queue depth of 29 are not supported. The ingress
hashes ``req_addr[30:7]`` only, because bits 6 to 0 address bytes within a
line and bits 39 to 31 select the controller. Each level's configuration now
lists exactly these bits under ``[[allow]]`` with that reason.

Bench. The bench's file list named only its top file while the bench already
imported its package, so nothing that simulates could run at either
partition. The testbench commit that followed lists the package and the
protocol checker. The partitions' second run then stopped on the other
partition's SRAM, which the whole top around each partition instantiates:

.. code-block:: text

   error run: the bench does not build: %Error-MODMISSING: rtl/sch_sram_256x34.sv:10:3: Cannot find file containing module: 'fakeram7_256x34'

Each partition's configuration now gives the other SRAM's model under
``[[macro]]``.

Typical views. The top's configuration names a typical Liberty view of each
partition, and the abstract step wrote only the slow and fast views, so
every check that reads Liberty stopped at the top. The abstract step now
writes a TT view as well, in a session of its own like the other two.

Record. No level had a row in ``runs/signoff.csv``. The runs after the fixes
were made with ``--record``.

Top, last round. Once the top could be timed, two more configuration faults
showed. The register port leaves 26 inputs unread (address bits 1 and 0,
data bits 31 to 12 and the strobes of byte lanes 2 and 3, since no writable
field is wider than 12 bits) and ties both response codes to OKAY. These
are now listed under ``[[allow]]``. The crossing entry that named the resets
for shift mode matched nothing, because sign-off does not search a mode that
only shifts chains, and it was removed. A run of structure and crossings
alone then passed both:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 24 s
   PASS  crossings    4 of 4 items passed, 37 s

Channel mutants. The channel's last run caught 25 of 30 drawn mutants, below
the 85% bar, while a run of the simulating checks 20 minutes earlier on the
previous bench had passed them. The channel RTL changed in the work tree
during the last run, so the draw is not the same. The survivors lie in the
queue's age order, a bank's refresh counters and a queue field gate, which
the bench has to reach. A last channel run on the committed RTL and bench
passed every mutant bar, and failed only because the pending row for them
was still listed. The row was removed.

Levels. Making the top's layout rebuilt both partitions, because the
channel's synthesis follows the work tree and the ingress tree follows the
channel's insertion delay. The top's last run then found no partition run
on the current GDS.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Round
     - Verdict
     - Failed or stopped
     - Setup (ps)
     - Hold (ps)
   * - ``sch_channel``
     - first
     - FAIL
     - structure, record, and six that simulate
     - 21.2
     - 13.1
   * - ``sch_channel``
     - last
     - FAIL
     - a stale pending row
     - 29.7
     - 8.6
   * - ``sch_ingress``
     - first
     - FAIL
     - structure, record, and six that simulate
     - 35.0
     - 13.8
   * - ``sch_ingress``
     - last
     - PASS
     - none
     - 35.0
     - 13.8
   * - ``sch_top``
     - first
     - FAIL
     - every check that reads Liberty, mutants, levels, goals, record
     -
     -
   * - ``sch_top``
     - last
     - FAIL
     - structure, crossings, levels
     - 102.9
     - 11.0

The channel was synthesized between its first and last rounds with the RTL
that ranks first bursts ahead of remaining ones and the forced-refresh change (22,403 cells against
21,813), so its figures are not a controlled comparison. The ingress layout
did not change between its rounds.
