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
* ACT and PRE go only to banks that a queued request or a forced refresh
  needs.
* REFpb goes only to a closed bank. The bank stays closed and busy for
  ``T_RFCPB`` cycles.
* PREab waits for ``T_RAS``, ``T_WR``, ``T_RTP`` and ``T_RFCPB`` of every
  bank.
* ``T_RTW`` runs from every RD to every WR, ``T_WTRS`` and ``T_WTRL`` from
  every WR to every RD.
* The row and the column command of one cycle never name the same bank.

Queue and same-line order
-------------------------

Each channel queues up to 29 requests, and the ingress's input buffer holds
up to eight requests. In each cycle, each channel with a free queue entry is
sent the oldest request for it, from the buffer, or straight from the ingress
input register when the buffer holds none for that channel, so up to four
requests leave the ingress in a cycle, one for each channel. Requests to one
channel leave in the order in which they arrived, and requests to different
channels never wait for each other. A request enters the queue three cycles
after it was valid on the request link when the buffer holds no request for
its channel (hit latency in the interface document), and later when it waits
there behind older requests to the same channel, or for a free entry in its
channel's queue.

A request to a line (bank, row and line equal) never issues a burst before
every older request to the same line has issued its last burst. Requests to
different lines may issue in any order.

Row hits cannot hold back a row miss for ever. The bank of the oldest waiting
request of the current phase is marked starved when that request needs
another row. No new first burst then goes to that bank, and the bank is
precharged once its owner, if any, has finished, even though younger requests
hit the open row.

ACTs go to waiting requests oldest first, those of the current phase's
direction ahead. An ACT held by ``T_RRDS``, ``T_RRDL`` or ``T_FAW`` holds the
ACTs behind it.

Bursts and bank ownership
-------------------------

A request issues four column commands, bursts 0 to 3, in order. Once its
burst 0 has issued, the request owns its bank until its burst 3 has issued.
While a bank is owned, no other request issues a column command to it, and
no PRE, PREab or REFpb goes to it. The sideband of every burst carries the
tag, write-buffer slot and direction of its own request. Of the column
commands that may go in a cycle, first bursts go ahead of remaining bursts,
and the oldest request goes first within each.

Write batching
--------------

A channel is in a read phase or a write phase, and column commands of the
other direction wait. The remaining bursts of a request that already owns its
bank always go. At a turn, the first bursts of the new direction wait until no
request of the other direction owns a bank. After reset the channel is in a
read phase.

In these rules a read or a write "waits" while it is queued and has no older
request to the same line still queued. A request is queued until the cycle
after its last burst is on the DFI column port, so in the cycle of that last
burst it still waits if it has no older request to the same line still
queued. A request in the channel input register waits only when no older
request to its line is queued. A request that enters the queue while an older
request to its line is queued depends on that request, even when the older
request's last burst is picked in the same cycle, and it waits from the cycle
after that last burst has been on the port. A request held behind an older
one to its line cannot start, so it does not count.

* A read phase turns to a write phase when the queue holds at least the
  applied ``WM_HIGH`` writes, or a write waits and no read does, or the phase
  has issued ``BATCH_MAX`` column commands of either direction and a write
  waits.
* A write phase turns to a read phase when the queue holds the applied
  ``WM_LOW`` writes or fewer while a read waits, or a read waits and no write
  does, or the phase has issued ``BATCH_MAX`` column commands of either
  direction and a read waits.
* A turn is registered at the end of the first cycle in which its condition
  holds.
* A phase lasts until a request issues its last burst while it is the oldest
  waiting request of the phase's direction, unless none waits. Each turn
  therefore serves the oldest request of the new direction, and together
  with ``BATCH_MAX`` this bounds the wait of any request.
* A write counts toward the watermarks from its first cycle in the queue,
  and not while it is in the channel input register.
* The applied watermarks are min(``WM_HIGH``, 29) and min(``WM_LOW``, 28).
  Release 1.3 and earlier applied bits 4 to 0 of each. The turn that first
  uses a written value is given in the Interface (Registers).
* From the cycle after a turn is registered, while the column slot waits out
  ``T_RTW`` or ``T_WTRS``/``T_WTRL``, an owed REFpb to a bank with no queued
  request is preferred for the row slot over ACTs and the PREs of banks that
  are not forced.

Refresh
-------

Each bank owes refreshes on a phase of its own. The refresh interval of
``T_REFI`` cycles is divided into 16 phases, one for each bank in the order
of the bank number (``dfi<c>_row_bank``). While refresh is enabled, a bank's
owed count rises by one at the end of each of its phases, with no cap at
``REF_POSTPONE``. The count saturates at 31, which no supported setting
reaches. The row and column picks see the new count from the cycle after the
phase ends. The phases are spread by a running total that starts at 0 with
the interval and grows by 16 every cycle.
When the total reaches ``T_REFI`` or more, ``T_REFI`` is subtracted and the
current phase ends. Phase b therefore ends in cycle
ceil((b + 1) x ``T_REFI`` / 16) of the interval, counted from 1, and phase 15
ends with the interval. Each phase is floor(``T_REFI``/16) or
ceil(``T_REFI``/16) cycles long (100 or 101 with the default), so no two
banks of a channel fall due in the same sixteenth of the interval, and each
bank falls due exactly once in every interval.

A REFpb pays one refresh back. A bank is refreshed early while it is closed
and has no queued request and no owner. An idle open bank is not precharged
for it. A bank that owes ``REF_POSTPONE`` or more is forced: no ACT or first
burst goes to it, and while its owner has bursts left no other column command
goes but the remaining bursts of other forced banks' owners. It is precharged
when its timings allow, ``T_WR`` and ``T_RTP`` counted from the cycle after
its last RD or WR. Its PRE goes ahead of every row command but the REFpbs
of forced banks. With the defaults the forced refresh has a whole ``T_REFI``
before the bank would owe one more than ``REF_POSTPONE``, which never
happens.

Forced REFpbs go ahead of every other row command, in the order in which
their banks fall due: first the bank whose phase is running, then the banks
of the following phases in bank order, wrapping from 15 to 0. The PREs of
forced banks go in the same order. When the first forced bank in that order
is closed and its own timings (``T_RP`` after its precharge, ``T_RFCPB`` after
its last REFpb) allow its REFpb, but ``T_RRDS``, ``T_RRDL`` or ``T_FAW`` holds
it, the next forced bank in that order that the spacing allows may pass it
once. After that, while the first forced bank in that order stays held, no
ACT and no other REFpb issues, and an early REFpb never passes it. The hold
ends when that bank has its REFpb, or when no forced bank is held, for
example after a higher ``REF_POSTPONE`` or ``CTRL.refresh_enable`` at 0. PREs still go. A forced bank
that is open, owned or within its own timings does not hold back the banks
behind it.

A written ``T_REFI`` takes effect when the running interval ends, with the
end of phase 15. The phases of the running interval keep the old value. A
written ``REF_POSTPONE`` moves no phase and drops no refresh. It applies from
the cycle in which it reaches the channel's logic, and a bank that then owes
as many refreshes as the new value or more is forced from the cycle after. A
count above the new value stays until REFpbs bring it down. A reset of the
``cfg_clk`` domain alone returns ``REF_POSTPONE`` to 8 in the same way.
``CTRL.refresh_enable`` reaches the forced banks one cycle after the owed
counts in the same way. When it is 0 no REFpb issues and no bank is forced,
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
reset each bank's startup REFpb must come before its first phase ends. Let S
be the longest of ``T_RRDS``, ``T_RRDL`` and ``T_FAW``/4 (6 cycles with the
defaults). After a reset every bank is closed by the PREab and owes
``REF_POSTPONE``, so the startup REFpbs go in bank order from ``T_RP`` after
the PREab, and each bank is passed at most once. Each REFpb waits only for
``T_RRDS`` or ``T_RRDL`` after the one before and ``T_FAW`` after the fourth
before it, so the k-th comes at most ``T_RP`` + (k - 1) x S cycles after the
PREab. Bank b's startup REFpb follows those of banks 0 to b - 1 and at most
b + 1 passes, so it comes at most ``T_RP`` + (2b + 1) x S cycles after the
PREab, and phase b ends ``T_RP`` + ceil((b + 1) x ``T_REFI`` / 16) cycles
after it. Every startup REFpb therefore comes by its bank's first phase end
when ``T_REFI`` is at least 31 x S. ``T_REFI`` is supported from 32 x S (192
cycles with the defaults) and from ``T_RAS`` + ``T_RP`` + ``T_RFCPB`` +
``T_RCD`` + ``T_FAW`` + 4 x S (156 cycles with the defaults). Below the
second bound a forced bank that a request holds open can fall due again
before the request starts, or before its REFpb: it then takes a PRE after
``T_RAS``, its REFpb after ``T_RP`` and an ACT after ``T_RFCPB``, and its
request a column command after ``T_RCD``, within one interval.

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
       the row command picked in this cycle. A request whose last burst is
       on the port in this cycle has left the queue's entries and is no
       dependency, though it still waits in this cycle.
   * - 4
     - Queue entry written. Its payload write waits for the SRAM's port.
   * - 5
     - Column command picked into the DFI output register.
   * - 6
     - First burst only: payload read from the SRAM at the registered pick,
       or taken from the waiting write of its slot.
   * - 7
     - Sideband registered and driven; ``done_valid`` for a last burst.

The payload SRAM has one port, and the read for a first burst goes ahead of
payload writes. Writes wait oldest first and are made in the first cycles
without a read, and at most two wait. A first burst is therefore not picked
in a cycle in which the channel input register holds a request while two
writes wait, or while one waits and the column register holds a first burst.
A read of the slot whose write still waits takes that write's word.
