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
cycles after it was valid on the request link when the ingress's input buffer
is empty (hit latency in the interface document), and later when it waits
there behind older requests. A request to a line (bank, row and line equal) never issues a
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

* A read phase turns to a write phase when the queue holds at least the
  applied ``WM_HIGH`` writes, or a write waits and no read does, or the phase has
  issued ``BATCH_MAX`` column commands while a write waits.
* A write phase turns to a read phase when the queue holds the applied
  ``WM_LOW`` writes or fewer while a read waits, or a read waits and no write does, or the
  phase has issued ``BATCH_MAX`` column commands while a read waits.
* A phase lasts until the oldest waiting request of its direction has issued
  its last burst, unless no request of its direction waits. Each turn
  therefore serves the oldest request of the new direction, and together
  with ``BATCH_MAX`` this bounds the wait of any request.
* A write counts toward the watermarks from its first cycle in the queue,
  and not while it is in the channel input register.
* The applied watermarks are min(``WM_HIGH``, 29) and min(``WM_LOW``, 28).
  Release 1.3 and earlier applied bits 4 to 0 of each. The turn that first
  uses a written value is given in the Interface (Registers).
* While the column slot waits out ``T_RTW`` or ``T_WTRS``/``T_WTRL`` after a
  turn, an owed REFpb to a bank with no queued request is preferred for the
  row slot.

Refresh
-------

Each bank owes refreshes on a phase of its own. The refresh interval of
``T_REFI`` cycles is divided into 16 phases, one for each bank in the order
of the bank number (``dfi<c>_row_bank``), and at the end of its phase a bank
owes one more refresh, up to ``REF_POSTPONE``. The row and column picks see
the new count from the cycle after the phase ends. The phases are spread by a
running total that starts at 0 with the interval and grows by 16 every cycle.
When the total reaches ``T_REFI`` or more, ``T_REFI`` is subtracted and the
current phase ends. Phase b therefore ends in cycle
ceil((b + 1) x ``T_REFI`` / 16) of the interval, counted from 1, and phase 15
ends with the interval. Each phase is floor(``T_REFI``/16) or
ceil(``T_REFI``/16) cycles long (100 or 101 with the default), so no two
banks of a channel fall due in the same sixteenth of the interval, and each
bank falls due exactly once in every interval.

A REFpb pays one refresh back. A bank is refreshed early while it is closed
and has no queued request and no owner. An idle open bank is not precharged
for it. A bank that owes ``REF_POSTPONE`` is forced: no
ACT or first burst goes to it, its owner's remaining bursts go ahead of every
other column command, it is precharged when its timings allow, and its REFpb
goes ahead of every other row command. With the defaults the forced refresh
has a whole ``T_REFI`` before the bank would owe one more than
``REF_POSTPONE``, which never happens.

A written ``T_REFI`` takes effect when the running interval ends, with the
end of phase 15. The phases of the running interval keep the old value. A
written ``REF_POSTPONE`` moves no phase. It applies to the owed counts from
the cycle in which it reaches the channel's logic, so that no count rises
above the new value, and a bank that then owes as many refreshes as the new
value or more is forced from the cycle after. A count already above the new
value stays until REFpbs bring it down. ``CTRL.refresh_enable``
reaches the forced banks one cycle after the owed counts in the same way.
When it is 0 no REFpb issues, the owed counts hold and no bank is forced,
but the phases keep running. When it is set again, each bank's count next
rises at the end of its own phase.

After a reset of the ``clk`` domain every bank owes ``REF_POSTPONE``, and
the first interval waits for the startup (Reset of the clk domain), so that
no bank falls due before its startup REFpb. The PREab of the startup comes in
cycle 128 after the reset ends, a REFpb may first issue ``T_RP`` cycles
after it, and the first interval's cycle 1 is the cycle after that. Phase b of the first interval therefore ends
``T_RP`` + ceil((b + 1) x ``T_REFI`` / 16) cycles after the PREab. The
interval takes the ``T_REFI`` and ``T_RP`` that the channel holds while it
is in reset. A reset of the ``cfg_clk`` domain alone moves no phase. It
returns ``T_REFI`` to its default, which then takes effect when the running
interval ends.

Sixteen REFpbs, one to each bank, must fit in every interval, and after a
reset each bank's startup REFpb must come before its first phase ends. The
row slot takes forced banks lowest number first, and a bank that its group's
spacing holds back is passed by at most one bank of another group, so bank b
gets its startup REFpb within about 2b of the REFpb spacings, each at most the
longer of ``T_RRDL`` and ``T_FAW``/4. ``T_REFI`` is therefore supported from
32 times that spacing (192 cycles with the defaults). Below that some banks
can fall due while they still owe ``REF_POSTPONE``.

In release 1.0 one interval counter, started when the reset ended, raised
the count of every bank of a channel at the end of each interval, so all 16
banks fell due together. The
rest of these rules are the same in both releases.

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
