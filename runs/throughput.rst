Streaming throughput
====================

The streaming workload (``+test=stream_workload``) gave 25.59 column
commands in 32 cycles on the least channel at a queue depth of 29, against the
specification's 27. The workload reads every line in sequence over all four
channels and writes half of them back 128 lines later, with refresh on.

Cause
-----

A count of the cycles in which a channel issued no column command, taken in a
scratch copy of the RTL with a classifier on every cycle, showed where the
slots went (average of the four channels, seed 1):

.. list-table::
   :header-rows: 1

   * - Cause
     - Before
     - After
   * - column command issued
     - 80.2%
     - 88.4%
   * - read-write turnaround
     - 9.4%
     - 7.6%
   * - first burst held off by an enqueue
     - 4.2%
     - 0.7%
   * - waiting for an opened row (tRCD)
     - 2.8%
     - 1.3%
   * - row miss, bank spacing, ownership and refresh
     - 3.5%
     - 2.0%

Every read phase ended at ``BATCH_MAX`` (64 columns), while write phases
averaged 31 columns, because a write phase ended as soon as its oldest write
had finished and few other writes had started by then. The sender waited for
a credit in 19% of the cycles only because the queues were full.

Fix
---

The column picker now takes a first burst ahead of the remaining bursts of
older requests, then the oldest, using registered bits only, so that the pick
loop is no deeper. More requests are in flight, write phases reach about 62
columns and turns are half as frequent. The phase's served flag was one cycle
late after a turn and could end a phase before its own oldest request had
finished (seed 5 of the fairness run showed a read behind 70 WR against a
bound of 66); it now follows the phase.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - least channel, seed 1
     - 25.59
     - 28.25
   * - least channel, seeds 1 to 8
     - 25.6 to 26.0
     - 27.97 to 28.25
   * - channel cells (synthesis)
     - 21,814
     - 22,229

Not checked here: equivalence and layout, which the later whole sign-off runs
cover. Refresh of all 16 banks at one interval end still costs about 2% of
the window; a staggered refresh reached 28.78 in a scratch copy but failed
the testbench's forced-refresh checks and was not landed.
