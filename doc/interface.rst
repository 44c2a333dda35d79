Interface
=========

This document defines what is seen at the ports and registers of ``sch_top``
and of its partitions ``sch_ingress`` and ``sch_channel``. It is complete
enough to build a testbench from. Cycle numbers count rising edges of ``clk``
unless a port is on ``cfg_clk``. A signal "in cycle n" is the value that the
edge ending cycle n samples. Every output is driven from a register unless
the table says otherwise.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Scheduler clock, 850 MHz (880 MHz in the second revision).
   * - ``cfg_clk``
     - in
     - ``clk`` divided by two outside the block. Its rising edges coincide
       with rising edges of ``clk``.
   * - ``rst_n``
     - in
     - Active-low reset of the ``clk`` domain. Asynchronous at the port.
   * - ``cfg_rst_n``
     - in
     - Active-low reset of the ``cfg_clk`` domain. Asynchronous at the port.

Both resets are synchronized inside the block by two flip-flops of their own
clock. The synchronized ``clk``-domain reset passes through one more register
before it reaches the ingress, the channels and the counters. Counting the
first rising edge of ``clk`` that samples ``rst_n`` high as edge 0, the
``clk`` domain leaves reset at edge 3. The ``cfg_clk`` domain leaves reset at
the second rising edge of ``cfg_clk`` after the first one that samples
``cfg_rst_n`` high. ``axi_awready``, ``axi_wready`` and ``axi_arready`` rise
at that edge, so the register port can take its first transfer at the next
one.

Minimum reset lengths:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
   * - ``rst_n``
     - 8 cycles of ``clk``
   * - ``cfg_rst_n``
     - 4 cycles of ``cfg_clk``

While a domain is in reset its ports accept nothing. ``req_credit``,
``cpl_valid``, ``wba_valid`` and every ``dfi<c>_*_valid`` are low while the
``clk`` domain is in reset, and ``axi_awready``, ``axi_wready``,
``axi_arready``, ``axi_bvalid`` and ``axi_rvalid`` are low while the
``cfg_clk`` domain is in reset. A port keeps working during the two or three
cycles in which its reset is still being synchronized. A transfer made in
those cycles is void: the testbench may not count on it either way.

A reset of one domain alone leaves the other running. ``cfg_rst_n`` alone
returns every register to its default while the channels run on, and leaves
the performance counters, which are ``clk``-domain state, as they are. ``rst_n``
alone clears the ingress, the channels and the performance counters, and
leaves the registers and the DRAM untouched (see the specification for the
channel's startup sequence).

A reset during a register write or a counter read leaves the field and the
read data whole, never a mix of old and new bits. Under ``rst_n`` alone the
register port works on, so every write takes effect and is answered, and the
channels leave reset with the values in force. A counter read returns a value
that the counter held, or 0 if the reset of the ``clk`` domain has reached the
counters by the edge that captures the read data.

A write or read that the register port has taken and not yet answered when
the ``cfg_clk`` domain enters reset ends without a response, so the master
must be reset with ``cfg_rst_n``. Such a write may or may not have taken
effect, but every field returns to its default with the reset and the
channels take the defaults one ``clk`` cycle later. No response is given
twice, and none is given for a transfer that the port did not take.

Request link
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``req_credit``
     - 1
     - out
     - One credit for each cycle in which it is high.
   * - ``req_valid``
     - 1
     - in
     - A request is on the link in this cycle.
   * - ``req_addr``
     - 40
     - in
     - Byte address. Bits 6 to 0 are ignored.
   * - ``req_tag``
     - 12
     - in
     - Returned unchanged on the completion and the allocation links.
   * - ``req_write``
     - 1
     - in
     - 1 for a write of a 128-byte line, 0 for a read.

The sender starts with zero credits after a reset of the ``clk`` domain, which
resets the sender too. It must count credits from edge 3 of the reset release,
because a credit granted while the sender is still in reset is lost. It may
send one request for each credit that it holds, at most one a cycle. The block grants its first credit no earlier than edge 3
and no later than edge 6 of the reset release (counted as above), and holds
at most 8 credits outstanding. A credit is granted only when an input-buffer
entry, a request ID and a write-buffer slot are free for it, so every request
that the link can send is accepted in the cycle in which it is valid. A
request sent without a credit is a protocol error of the sender, and the
block's behaviour is then undefined, with one exception: a request that is
valid after the ``clk`` domain has left reset and before its first credit has
been granted is ignored, so a sender that was not reset leaves no trace. That
window starts with the request sampled by edge 3 and ends with the cycle in
which ``req_credit`` is first high, a request in that cycle included.

Address map
~~~~~~~~~~~

With ``L = req_addr[39:7]`` (the line address):

.. list-table::
   :header-rows: 1

   * - Field
     - Value
   * - channel
     - ``L[1:0] ^ L[15:14]``
   * - bank group (bank bits 3 and 2)
     - ``L[3:2] ^ L[11:10]``
   * - bank within the group (bank bits 1 and 0)
     - ``L[5:4] ^ L[13:12]``
   * - line within the row
     - ``L[9:6]``
   * - row
     - ``L[23:10]``

``req_addr[39:31]`` selects the controller on the GPU and is not read. A
column command addresses 32 bytes: ``dfi<c>_col_addr`` is the line in bits 5
to 2 and the burst number (0 to 3) in bits 1 and 0. Consecutive lines of one
channel differ in bank group, because ``L[3:2]`` counts them.

Write-buffer allocation link
----------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``wba_valid``
     - 1
     - out
     - A write was accepted and given a slot of the write buffer.
   * - ``wba_tag``
     - 12
     - out
     - The write's tag.
   * - ``wba_wbuf``
     - 7
     - out
     - The slot (0 to 127).

``wba_valid`` is high two cycles after the cycle in which the write was
valid on the request link (cycle 2 for a write valid in cycle 0). There is no back-pressure. The data path must have
written the line into the slot by the end of the fourth cycle after
``wba_valid``. The first WR of that write is never on a DFI port earlier than
three cycles after ``wba_valid``, and its sideband comes two cycles after the
WR. The data path reads the slot for each WR during the eight cycles that
start with the WR's sideband. The block names the slot on ``wba_wbuf`` for
another write no earlier than 16 cycles after the sideband of the write's last
WR.

Completion link
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``cpl_valid``
     - 1
     - out
     - A request is complete.
   * - ``cpl_ready``
     - 1
     - in
     - The data path takes the completion in a cycle in which both are high.
   * - ``cpl_tag``
     - 12
     - out
     - The request's tag.
   * - ``cpl_write``
     - 1
     - out
     - The request's direction.
   * - ``cpl_wbuf``
     - 7
     - out
     - The request's write-buffer slot (a write), else 0.
   * - ``cpl_channel``
     - 2
     - out
     - The channel that served the request.

A request completes when its last column command has been issued. Its
completion appears no earlier than the cycle after that command's sideband.
Once ``cpl_valid`` is high it stays high with the same fields until a cycle
with ``cpl_ready`` high. Every accepted request completes exactly once while
no reset intervenes. Completions of different requests may come in any
order, requests to the same line included: their order holds at the last
burst, not on this link. While ``cpl_ready`` is high at least every second
cycle and no new requests arrive, every outstanding completion is delivered
within 1,100 cycles of the later of its last burst's sideband and the first
cycle in which both conditions hold (512 IDs drained round robin at one
completion every two cycles, plus the pipeline).

DFI command interface, channel c
--------------------------------

Each channel ``c`` (0 to 3) has three groups of outputs. All are registered
and valid-qualified. Fields of a group whose valid is low are don't-care.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``dfi<c>_row_valid``
     - 1
     - A row command is issued in this cycle.
   * - ``dfi<c>_row_cmd``
     - 2
     - 0 ACT, 1 PRE, 2 PREab (all banks), 3 REFpb.
   * - ``dfi<c>_row_bank``
     - 4
     - Bank; bits 3 and 2 are the bank group. Ignored by PREab.
   * - ``dfi<c>_row_addr``
     - 14
     - Row, for ACT.
   * - ``dfi<c>_col_valid``
     - 1
     - A column command is issued in this cycle.
   * - ``dfi<c>_col_write``
     - 1
     - 1 for WR, 0 for RD.
   * - ``dfi<c>_col_bank``
     - 4
     - Bank.
   * - ``dfi<c>_col_addr``
     - 6
     - Line in bits 5 to 2, burst in bits 1 and 0.
   * - ``dfi<c>_sb_valid``
     - 1
     - Sideband of the column command issued two cycles earlier.
   * - ``dfi<c>_sb_write``
     - 1
     - Direction of that command.
   * - ``dfi<c>_sb_tag``
     - 12
     - Tag of its request.
   * - ``dfi<c>_sb_wbuf``
     - 7
     - Write-buffer slot of its request (a write), else 0.
   * - ``dfi<c>_sb_beat``
     - 2
     - Burst number, equal to bits 1 and 0 of the command's column.

The sideband follows its column command by exactly two cycles:
``dfi<c>_sb_valid`` in cycle n+2 is high exactly when ``dfi<c>_col_valid``
was high in cycle n. A request's four bursts issue in order 0, 1, 2, 3. One
row command and one column command may issue in the same cycle, never to the
same bank.

Hit latency
~~~~~~~~~~~

When a read or write arrives (``req_valid`` high in cycle 0) for an open row
in a channel that has no request queued or on its way (none valid for it on
the link in cycles -3 to -1 and none in the ingress's input buffer), no bank
forced to refresh from cycle 0 to cycle 5 and no turnaround pending, its
first column command is on ``dfi<c>_col_*`` in cycle 5 at the latest,
whatever the other channels and the input buffer hold and whatever requests
follow it to the same channel. The limit is 7. The requests that follow it
are not bound by this: while a request enters the channel in every cycle,
their first bursts can wait until the entries stop (Scheduling rules,
Pipeline of a channel).

AXI4-Lite register port
-----------------------

The port is on ``cfg_clk`` with 12-bit byte addresses and 32-bit data.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
   * - ``axi_awvalid``, ``axi_awready``
     - 1, 1
     - in, out
   * - ``axi_awaddr``
     - 12
     - in
   * - ``axi_wvalid``, ``axi_wready``
     - 1, 1
     - in, out
   * - ``axi_wdata``, ``axi_wstrb``
     - 32, 4
     - in
   * - ``axi_bvalid``, ``axi_bready``
     - 1, 1
     - out, in
   * - ``axi_bresp``
     - 2
     - out
   * - ``axi_arvalid``, ``axi_arready``
     - 1, 1
     - in, out
   * - ``axi_araddr``
     - 12
     - in
   * - ``axi_rvalid``, ``axi_rready``
     - 1, 1
     - out, in
   * - ``axi_rdata``
     - 32
     - out
   * - ``axi_rresp``
     - 2
     - out

The slave handles one write and one read at a time, in the AXI4-Lite order
rules. A write needs both its address and its data, in either order or
together. Address bits 1 and 0 are ignored. A write takes effect at the
``cfg_clk`` edge that raises ``axi_bvalid``, one edge after both its address
and its data have been taken. A read's data are captured at the edge that
raises ``axi_rvalid``, one edge after its address has been taken. Each response is OKAY (0). A write to a read-only or unmapped
address is ignored; a read of an unmapped address returns 0. Byte lanes with
``axi_wstrb`` low are not written. Bits above a field's width read as 0 and
ignore writes. A write and a read in the same cycle to the same register: the
read returns the old value.

Registers
~~~~~~~~~

Timing parameters are counts of ``clk`` cycles. A column or row command may
issue in cycle t + N where t is the cycle of the command that starts the
timing and N the parameter.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Default
     - Meaning
   * - 0x000
     - ``ID``
     - 31:0
     - 0x5343_4803
     - Read only. Releases 1.0 to 1.3 read 0x5343_4801 and release 1.4
       0x5343_4802.
   * - 0x004
     - ``CTRL``
     - 0
     - 1
     - ``refresh_enable``. 0 stops every REFpb (test use only).
   * - 0x010
     - ``T_RCD``
     - 5:0
     - 16
     - ACT to RD or WR, same bank.
   * - 0x014
     - ``T_RP``
     - 5:0
     - 16
     - PRE or PREab to ACT or REFpb, same bank.
   * - 0x018
     - ``T_RAS``
     - 6:0
     - 29
     - ACT to PRE, same bank.
   * - 0x01C
     - ``T_RC``
     - 6:0
     - 45
     - ACT to ACT, same bank.
   * - 0x020
     - ``T_RRDS``
     - 3:0
     - 5
     - ACT or REFpb to ACT or REFpb, other bank group.
   * - 0x024
     - ``T_RRDL``
     - 3:0
     - 6
     - ACT or REFpb to ACT or REFpb, same bank group, the same bank
       included.
   * - 0x028
     - ``T_FAW``
     - 5:0
     - 18
     - No more than four ACT or REFpb in any window of this many cycles.
   * - 0x02C
     - ``T_CCDS``
     - 2:0
     - 1
     - Column to column, other bank group.
   * - 0x030
     - ``T_CCDL``
     - 2:0
     - 2
     - Column to column, same bank group.
   * - 0x034
     - ``T_WTRS``
     - 3:0
     - 4
     - WR to RD, other bank group.
   * - 0x038
     - ``T_WTRL``
     - 3:0
     - 7
     - WR to RD, same bank group.
   * - 0x03C
     - ``T_RTW``
     - 3:0
     - 8
     - RD to WR, any bank.
   * - 0x040
     - ``T_WR``
     - 5:0
     - 18
     - WR to PRE or PREab, same bank.
   * - 0x044
     - ``T_RTP``
     - 3:0
     - 4
     - RD to PRE or PREab, same bank.
   * - 0x048
     - ``T_RFCPB``
     - 6:0
     - 53
     - REFpb to ACT or REFpb, same bank, and to PREab.
   * - 0x04C
     - ``T_REFI``
     - 11:0
     - 1615
     - Refresh interval of each bank, in cycles of ``clk``.
   * - 0x050
     - ``REF_POSTPONE``
     - 3:0
     - 8
     - Refreshes owed at which a bank is forced (1 to 15).
   * - 0x054
     - ``WM_HIGH``
     - 5:0
     - 24
     - Queued writes that start a write batch. The channels apply at
       most 29.
   * - 0x058
     - ``WM_LOW``
     - 5:0
     - 8
     - Queued writes at which a write batch ends. The channels apply at
       most 28.
   * - 0x05C
     - ``BATCH_MAX``
     - 7:0
     - 64
     - Column commands of either direction since a phase began, after which
       the phase turns while a request of the other direction waits.
   * - 0x100 + 0x20 c + 0x00
     - ``CH<c>_RD``
     - 31:0
     - 0
     - RD commands of channel c. Read only.
   * - 0x100 + 0x20 c + 0x04
     - ``CH<c>_WR``
     - 31:0
     - 0
     - WR commands.
   * - 0x100 + 0x20 c + 0x08
     - ``CH<c>_ACT``
     - 31:0
     - 0
     - ACT commands.
   * - 0x100 + 0x20 c + 0x0C
     - ``CH<c>_PRE``
     - 31:0
     - 0
     - PRE and PREab commands.
   * - 0x100 + 0x20 c + 0x10
     - ``CH<c>_REF``
     - 31:0
     - 0
     - REFpb commands.
   * - 0x180
     - ``ACCEPTED``
     - 31:0
     - 0
     - Requests accepted.
   * - 0x184
     - ``COMPLETED``
     - 31:0
     - 0
     - Completions taken by the data path.
   * - 0x188
     - ``LATENCY_MAX``
     - 13:0
     - 0
     - Longest latency in cycles, modulo 16,384, counted from the cycle in
       which the request was valid on the link to the cycle in which its
       completion is taken.
   * - 0x18C
     - ``LATENCY_SUM``
     - 31:0
     - 0
     - Sum of those times, wrapping.
   * - 0x1F0
     - ``PERF_CLEAR``
     - 0
     - 0
     - Writing 1 clears every counter above. Reads as 0. An event in the
       two ``clk`` cycles of the clear may or may not be counted.

Counters wrap at 2^32 and count in the ``clk`` domain. An event reaches its
counter up to four ``clk`` cycles after it is seen at the ports, so a read
made sooner may not include it. A read returns the
value of the counter at the ``cfg_clk`` edge that captures the read data. A
register write reaches the channels' logic one ``clk`` cycle after the
``cfg_clk`` edge that writes it, because each channel registers its
``cfg_*`` inputs. A changed timing parameter applies to
timings that start after the change; a timing already running ends with the
value that it started with. ``T_REFI`` applies from the next refresh
interval, which starts when bank 15's phase ends (Scheduling rules, Refresh).

The queue holds 29 requests, and firmware written for a deeper die may set
a watermark up to 63. The channels therefore apply min(``WM_HIGH``, 29) and
min(``WM_LOW``, 28), and the Scheduling rules (Write batching) read these
applied values. The registers keep the six bits written and read them back
unchanged. Up to release 1.3 the channels compared their write count with
bits 4 to 0 of each watermark alone, so a ``WM_HIGH`` of 40 acted as 8.

A watermark written at the ``cfg_clk`` edge that coincides with ``clk`` edge n
is used by every turn that the channel registers at ``clk`` edge n + 2 or
later, and not by the turn registered at edge n + 1. The write reaches the
channel's input register at edge n + 1, and the turn decided in the cycle
that follows is registered at edge n + 2.

The queue and the channel input register together hold at most 29 requests,
so 29 queued writes leave no read waiting. An applied ``WM_HIGH`` of 29, which
every value from 29 to 63 gives, therefore never starts a write batch while a
read waits, and a write batch then starts only when no read waits or after
``BATCH_MAX`` column commands. An applied ``WM_LOW`` of 28 is always met while
a read waits, so each write phase then ends once its oldest write has
finished. Values from 29 to 31 behaved this way in release 1.3 as well.

Settings that break the DRAM's rules or the batching rules are not
supported: applied watermarks with ``WM_LOW`` at or above ``WM_HIGH``, a
``REF_POSTPONE`` of 0, and a ``T_REFI`` below 32 times the longest of
``T_RRDS``, ``T_RRDL`` and ``T_FAW``/4, or below ``T_RAS`` + ``T_RP`` +
``T_RFCPB`` + ``T_RCD`` + ``T_FAW`` plus four times that spacing (Scheduling
rules, Refresh). Every timing field is obeyed as
written from 1 to its maximum, below the device limit too. A timing of 0 is
not supported.

The arrival stamp of each request is 14 bits wide, so a latency of 16,384
cycles or more is recorded modulo 16,384.

Scan and test
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``scan_en``
     - 1
     - in
     - 1 in the shift mode. Also forces every clock gate open.
   * - ``scan_in``
     - 24
     - in
     - Chain inputs.
   * - ``scan_out``
     - 24
     - out
     - Chain outputs.

Chains 0 to 3 are in the ingress, 4 + 4c to 7 + 4c in channel c, 20 and 21
are the top's ``clk``-domain registers and 22 and 23 its ``cfg_clk``-domain
registers, which shift on ``cfg_clk``. The chains are stitched in the layout.
In the RTL each chain is empty and ``scan_out`` equals ``scan_in``.

Partition ports
---------------

Every partition port is registered on both sides of the top-level net.

``sch_ingress``
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Description
   * - ``clk``, ``rst_n``
     - in
     - ``rst_n`` is the synchronized, pipelined reset; synchronous.
   * - ``req_*``, ``req_credit``
     - in, out
     - The request link, as at the top.
   * - ``cpl_*``, ``wba_*``
     - out (``cpl_ready`` in)
     - The completion and allocation links, as at the top.
   * - ``ch<c>_req_valid``, ``ch<c>_req_write``, ``ch<c>_req_bank[3:0]``,
       ``ch<c>_req_row[13:0]``, ``ch<c>_req_line[3:0]``,
       ``ch<c>_req_tag[11:0]``, ``ch<c>_req_source[8:0]``,
       ``ch<c>_req_wbuf[6:0]``
     - out
     - A request for channel c.
   * - ``ch<c>_slot_free``
     - in
     - Channel c freed one queue entry.
   * - ``ch<c>_done_valid``, ``ch<c>_done_source[8:0]``
     - in
     - Channel c issued the last burst of request ``source``.
   * - ``ch<c>_wfree_valid``, ``ch<c>_wfree_wbuf[6:0]``
     - in
     - The write-buffer slot may be reused.
   * - ``perf_accept``, ``perf_complete``, ``perf_latency_valid``,
       ``perf_latency[13:0]``
     - out
     - One-cycle event strobes for the counters.
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, out
     - Scan.

The ingress keeps a count of free queue entries for each channel, 29 after
reset, and sends a request to a channel only while that count is above 0.

``sch_channel``
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Description
   * - ``clk``, ``rst_n``
     - in
     - As for the ingress.
   * - ``req_valid``, ``req_write``, ``req_bank[3:0]``, ``req_row[13:0]``,
       ``req_line[3:0]``, ``req_tag[11:0]``, ``req_source[8:0]``,
       ``req_wbuf[6:0]``
     - in
     - From the ingress's ``ch<c>_req_*``.
   * - ``slot_free``, ``done_valid``, ``done_source[8:0]``,
       ``wfree_valid``, ``wfree_wbuf[6:0]``
     - out
     - To the ingress's ``ch<c>_*``.
   * - ``cfg_refresh_enable``, ``cfg_t_rcd``, ``cfg_t_rp``, ``cfg_t_ras``,
       ``cfg_t_rc``, ``cfg_t_rrds``, ``cfg_t_rrdl``, ``cfg_t_faw``,
       ``cfg_t_ccds``, ``cfg_t_ccdl``, ``cfg_t_wtrs``, ``cfg_t_wtrl``,
       ``cfg_t_rtw``, ``cfg_t_wr``, ``cfg_t_rtp``, ``cfg_t_rfcpb``,
       ``cfg_t_refi``, ``cfg_ref_postpone``, ``cfg_wm_high``,
       ``cfg_wm_low``, ``cfg_batch_max``
     - in
     - The register fields, at the widths of the register table, except
       that ``cfg_wm_high`` and ``cfg_wm_low`` carry the applied watermarks
       from release 1.4 (at most 29 and 28, bit 5 at 0). They come from
       ``cfg_clk`` registers and are timed as synchronous paths.
   * - ``dfi_row_*``, ``dfi_col_*``, ``dfi_sb_*``
     - out
     - The channel's DFI groups, wired to the top's ``dfi<c>_*``.
   * - ``perf_rd``, ``perf_wr``, ``perf_act``, ``perf_pre``, ``perf_ref``
     - out
     - One-cycle event strobes, high in the cycle in which the command is
       on the DFI port.
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, out
     - Scan.

``done_valid`` is high in the cycle of the sideband of a request's last
burst. ``wfree_valid`` is high 16 cycles after the sideband of a write's last
burst. ``slot_free`` is high once for every queue entry that is freed, at the
latest in the cycle of that entry's ``done_valid``.
