Scheduling rules
================

These rules define what each channel may issue. The interface document gives
the ports and the register fields that they name. Where a rule leaves a
choice open, any choice is correct and the testbench accepts it.

DRAM protocol
-------------

Every command on ``dfi<c>_row_*`` and ``dfi<c>_col_*`` obeys the timing
registers as they stood when the timing started. In addition:

* ACT goes only to a closed bank, which it opens on the given row.
* RD and WR go only to an open bank, at the line and row of their request.
* PRE goes only to an open bank and closes it. PREab closes every bank.
* REFpb goes only to a closed bank. The bank stays closed and busy for
  ``T_RFCPB`` cycles.
* PREab waits for ``T_RAS``, ``T_WR``, ``T_RTP`` and ``T_RFCPB`` of every
  bank.
* ``T_RTW`` runs from every RD to every WR, ``T_WTRS`` and ``T_WTRL`` from
  every WR to every RD.
* The row and the column command of one cycle never name the same bank.

Queue and same-line order
-------------------------

Each channel queues up to 29 requests. A request enters the queue three
cycles after it was valid on the request link (hit latency in the interface
document). A request to a line (bank, row and line equal) never issues a
burst before every older request to the same line has issued its last burst.
Requests to different lines may issue in any order.

Row hits cannot hold back a row miss for ever. The bank of the oldest waiting
request of the current phase is marked starved when that request needs
another row. No new first burst then goes to that bank, and the bank is
precharged once its owner, if any, has finished, even though younger requests
hit the open row.

Bursts and bank ownership
-------------------------

A request issues four column commands, bursts 0 to 3, in order. Once its
burst 0 has issued, the request owns its bank until its burst 3 has issued.
While a bank is owned, no other request issues a column command to it, and
no PRE, PREab or REFpb goes to it. The sideband of every burst carries the
tag, write-buffer slot and direction of its own request.

Write batching
--------------

A channel is in a read phase or a write phase; column commands of the other
direction wait, except the remaining bursts of a request that already owns
its bank, which always finish. After reset the channel is in a read phase.

In these rules a read or a write "waits" when it is queued, or in the
channel input register, and has no older request to the same line still
queued. A request stops being queued in the cycle after its last burst is on
the DFI port. A request that waits behind an older one to its line cannot start,
so it does not count.

* A read phase turns to a write phase when the queue and the input register
  hold at least ``WM_HIGH`` writes, or a write waits and no read does, or the phase has
  issued ``BATCH_MAX`` column commands while a write waits.
* A write phase turns to a read phase when the queue holds ``WM_LOW`` writes
  or fewer while a read waits, or a read waits and no write does, or the
  phase has issued ``BATCH_MAX`` column commands while a read waits.
* A phase lasts until the oldest waiting request of its direction has issued
  its last burst, unless no request of its direction waits. Each turn
  therefore serves the oldest request of the new direction, and together
  with ``BATCH_MAX`` this bounds the wait of any request.
* While the column slot waits out ``T_RTW`` or ``T_WTRS``/``T_WTRL`` after a
  turn, an owed REFpb to a bank with no queued request is preferred for the
  row slot.

Refresh
-------

One interval counter serves the channel. Every ``T_REFI`` cycles each bank
owes one more refresh, up to ``REF_POSTPONE``. A REFpb pays one back. A bank is refreshed early, while it
has no queued request and no owner. A bank that owes ``REF_POSTPONE`` is
forced: no ACT or first burst goes to it, its owner's remaining bursts go
ahead of every other column command, it is precharged when its timings allow,
and its REFpb goes ahead of every other row command. With the defaults the
forced refresh has a whole ``T_REFI`` before the bank would owe one more than
``REF_POSTPONE``, which never happens. When ``CTRL.refresh_enable`` is 0 no
REFpb issues, the owed counts hold and no bank is forced. The interval counter
starts a whole ``T_REFI`` when the ``clk`` domain leaves reset.

Reset of the clk domain
-----------------------

After ``rst_n`` the channel knows nothing of the DRAM's state: banks may be
open, refreshes running and timings pending. It therefore waits 128 cycles,
which is longer than any timing parameter, then issues PREab, then waits
``T_RP`` before any ACT or REFpb. Every bank starts owing ``REF_POSTPONE``
refreshes, so each is refreshed once as soon as the startup ends. The
testbench's DRAM model is not cleared by ``rst_n``.

Pipeline of a channel
---------------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - 1
     - Request captured in the ingress input register.
   * - 2
     - Address hashed, request ID and write-buffer slot allocated, request
       launched from the ingress output register.
   * - 3
     - Request captured in the channel input register; row hit and same-line
       dependencies evaluated against the bank state and the queue, including
       the row command and the last bursts picked in this cycle.
   * - 4
     - Queue entry written, payload written to its SRAM at the next edge.
   * - 5
     - Column command picked into the DFI output register.
   * - 6
     - First burst only: payload read from the SRAM at the registered pick.
   * - 7
     - Sideband registered and driven; ``done_valid`` for a last burst.

The payload SRAM has one port. The enqueue write has priority: no first burst
is picked in a cycle in which the channel input register holds a request, so
a first burst's read never meets a write.
