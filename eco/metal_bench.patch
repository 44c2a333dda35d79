diff --git a/model/README.rst b/model/README.rst
index a3ca182..84de5c6 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -24,10 +24,12 @@ Reference model
    * - Command
      - Result
    * - ``python3 model/sch_model.py selftest``
-     - Feeds the checker three legal traces and sixteen illegal ones, and
-       checks the refresh phases for five values of ``T_REFI``. Every
-       illegal trace must be caught under the expected rule. Prints
-       ``N passed, N failed``.
+     - Feeds the checker three legal traces and sixteen illegal ones,
+       checks the refresh phases for five values of ``T_REFI``, and checks
+       the channel's turns for every watermark from 24 to 63, which apply as
+       min(``WM_HIGH``, 29) and min(``WM_LOW``, 28). Every illegal trace
+       must be caught under the expected rule. Prints ``N passed, N
+       failed``.
    * - ``python3 model/sch_model.py stream``
      - Runs the streaming workload on four channels for 12,000 cycles and
        prints ``FIGURE columns_per_32_cycles`` (least channel) and
diff --git a/model/sch_model.py b/model/sch_model.py
index 5f8e789..e2061f2 100644
--- a/model/sch_model.py
+++ b/model/sch_model.py
@@ -17,6 +17,10 @@ STARTUP_CYCLES = 128
 BURSTS = 4
 SIDEBAND_DELAY = 2
 
+# the channels apply the watermarks up to the queue depth (release 1.4)
+WM_HIGH_LIMIT = QUEUE_DEPTH
+WM_LOW_LIMIT = QUEUE_DEPTH - 1
+
 # link valid in cycle v: channel input register in v + 3, first column on DFI in v + 5
 INPUT_REGISTER_DELAY = 3
 PICK_DELAY = 5
@@ -69,6 +73,11 @@ def group_of(bank):
     return bank >> 2
 
 
+def applied_watermarks(config):
+    """WM_HIGH and WM_LOW as the channels apply them."""
+    return min(config["wm_high"], WM_HIGH_LIMIT), min(config["wm_low"], WM_LOW_LIMIT)
+
+
 @dataclass
 class Request:
     tag: int
@@ -411,12 +420,13 @@ class Channel:
     def update_phase(self):
         reads, writes = self.counts()
         config = self.config
+        wm_high, wm_low = applied_watermarks(config)
         if not self.write_phase:
             waiting, here = writes, reads
-            turn = writes >= config["wm_high"] or reads == 0 or self.phase_columns >= config["batch_max"]
+            turn = writes >= wm_high or reads == 0 or self.phase_columns >= config["batch_max"]
         else:
             waiting, here = reads, writes
-            turn = writes <= config["wm_low"] or writes == 0 or self.phase_columns >= config["batch_max"]
+            turn = writes <= wm_low or writes == 0 or self.phase_columns >= config["batch_max"]
         # the minimum phase only holds while a request of the phase's direction waits
         if waiting and turn and (self.phase_served or here == 0):
             self.write_phase = not self.write_phase
@@ -704,6 +714,28 @@ def phase_problems():
     return problems
 
 
+def watermark_problems():
+    """Each watermark from 24 to 63 turns the phase at min(WM_HIGH, 29) and min(WM_LOW, 28) writes."""
+    problems = []
+    for value in range(24, 64):
+        high, low = min(value, WM_HIGH_LIMIT), min(value, WM_LOW_LIMIT)
+        for writes in range(1, QUEUE_DEPTH):
+            for write_phase, config in ((False, dict(DEFAULTS, wm_high=value, wm_low=0, batch_max=255)),
+                                        (True, dict(DEFAULTS, wm_high=63, wm_low=value, batch_max=255))):
+                channel = Channel(config)
+                channel.write_phase = write_phase
+                channel.phase_served = True
+                channel.queue = [Request(tag=0, write=False, bank=0, row=0, line=0)]
+                channel.queue += [Request(tag=1 + k, write=True, bank=1, row=0, line=k % 16) for k in range(writes)]
+                channel.update_phase()
+                expected = writes >= high if not write_phase else writes > low
+                if channel.write_phase != expected:
+                    name = "WM_LOW" if write_phase else "WM_HIGH"
+                    problems.append(f"{name} {value} with {writes} writes queued: "
+                                    f"{'write' if channel.write_phase else 'read'} phase")
+    return problems
+
+
 def selftest():
     cases = {}
 
@@ -805,7 +837,11 @@ def selftest():
     failures += bool(problems)
     print(f"{'FAIL' if problems else 'pass'}  {'two banks never due in one sixteenth':48s} "
           f"{problems[0] if problems else 'no violation'}")
-    print(f"{len(cases) + 1 - failures} passed, {failures} failed")
+    problems = watermark_problems()
+    failures += bool(problems)
+    print(f"{'FAIL' if problems else 'pass'}  {'watermarks from 24 to 63 applied up to 29 and 28':48s} "
+          f"{problems[0] if problems else 'no violation'}")
+    print(f"{len(cases) + 2 - failures} passed, {failures} failed")
     return 1 if failures else 0
 
 
diff --git a/tb/sch_tb.sv b/tb/sch_tb.sv
index 1e98a22..479a30f 100644
--- a/tb/sch_tb.sv
+++ b/tb/sch_tb.sv
@@ -2839,6 +2839,481 @@ module sch_tb;
     finish_run();
   endtask
 
+  // watermarks: the registers keep six bits, and the channels apply min(WM_HIGH, 29) and
+  // min(WM_LOW, 28) from the clk cycle after the cfg_clk edge that writes them (Interface,
+  // Registers). a high case holds a read phase on channel 0 or 2 while writes arrive, a low case a
+  // write phase on channel 1 or 3 while a read waits. the cases of one value run on one pair of
+  // channels while the other pair drains those of the value before
+  localparam int WM_HIGH_LIMIT = 29;
+  localparam int WM_LOW_LIMIT = 28;
+  localparam int WM_FAST_BANK = 1;
+  localparam int WM_SLOW_BANK = 6;
+  localparam int WM_WRITE_BANK [2] = '{9, 13};
+  localparam int WM_LOW_WRITE_BANK = 2;
+  localparam int WM_LOW_MISS_BANK = 3;
+  localparam int WM_LOW_READ_BANK = 7;
+  localparam int WM_HOLD = 20;
+  localparam int WM_SLACK = 2;
+  // a bank opened with no refresh owed is forced after seven intervals at the earliest
+  localparam int WM_REOPEN_CYCLES = 7000;
+
+  int wm_row [4][16];
+  // the slow bank of a high case and the miss bank of a low case take each row in turn
+  int wm_slow_row [4][2];
+  int wm_slow_turn [4];
+  bit wm_kept [4][16];
+  bit wm_rows_open = 0;
+  longint wm_opened = 0;
+  int wm_refreshes = 0;
+
+  // REFpbs to the banks that the cases keep open, which only a forced refresh can close
+  always @(posedge clk)
+    for (int c = 0; c < 4; c++)
+      if (wm_rows_open && row_valid[c] === 1'b1 && row_cmd[c] === CMD_REF && wm_kept[c][row_bank[c]])
+        wm_refreshes++;
+
+  function automatic int wm_applied(int value, int limit);
+    return value < limit ? value : limit;
+  endfunction
+
+  // writes of channel c from request first on that are queued in cycle n, or in the channel
+  // input register when inputs is set
+  function automatic int writes_held(int c, int first, longint n, bit inputs);
+    int count = 0;
+    for (int i = first; i < request_count; i++)
+      if (requests[i].channel == c && requests[i].write && !requests[i].dropped &&
+          requests[i].sent + (inputs ? 3 : 4) <= n &&
+          (requests[i].last_sideband < 0 || requests[i].last_sideband - 2 >= n))
+        count++;
+    return count;
+  endfunction
+
+  function automatic int wm_open_row(int c, int b);
+    return b == (c % 2 == 0 ? WM_SLOW_BANK : WM_LOW_MISS_BANK) ? wm_slow_row[c][wm_slow_turn[c]] : wm_row[c][b];
+  endfunction
+
+  // a write of channel c from request first on that owns its bank in cycle n
+  function automatic bit write_owner(int c, int first, longint n);
+    for (int i = first; i < request_count; i++)
+      if (requests[i].channel == c && requests[i].write && requests[i].first_column >= 0 &&
+          requests[i].first_column <= n && (requests[i].last_sideband < 0 || requests[i].last_sideband - 2 >= n))
+        return 1;
+    return 0;
+  endfunction
+
+  task automatic wm_wait_idle(int c, string what);
+    longint since = cycle;
+
+    while ((pending.size() > 0 || channel_list[c].size() > 0) && cycle - since < 3000)
+      @(posedge clk);
+    if (channel_list[c].size() > 0)
+      fail($sformatf("%s: channel %0d not idle after 3000 cycles", what, c));
+  endtask
+
+  // a read whose address the master drives in this cycle, the second half of a cfg_clk cycle
+  task automatic read_now(bit [11:0] address, output bit [31:0] data);
+    bit address_pending = 1;
+    bit answered = 0;
+
+    data = 32'hDEAD_DEAD;
+    if (cfg_clk !== 1'b0)
+      fail("read_now called in the first half of a cfg_clk cycle");
+    for (int tick = 0; tick < 16 && !answered; tick++) begin
+      if (tick > 0)
+        cfg_tick();
+      if (!address_pending && axi_rvalid === 1'b1) begin
+        data = axi_rdata;
+        answered = 1;
+      end
+      axi_arvalid = address_pending;
+      axi_araddr = address;
+      axi_rready = 1;
+      if (address_pending && axi_arready === 1'b1)
+        address_pending = 0;
+    end
+    if (!answered)
+      fail($sformatf("AXI read of %03h not answered", address));
+    cfg_tick();
+    axi_arvalid = 0;
+    axi_rready = 0;
+  endtask
+
+  // a reset of the clk domain clears the refreshes owed, which the idle closed banks then pay,
+  // and each kept bank is opened on its row by a read
+  task automatic wm_open_rows();
+    wait_drained(4000, "before the rows are opened");
+    wm_rows_open = 0;
+    pulse_resets(1, 0, 8, 0);
+    wait_startup();
+    wait_cycles(700);
+    for (int c = 0; c < 4; c++)
+      for (int b = 0; b < 16; b++)
+        if (wm_kept[c][b])
+          queue_request(address_of(c, b, wm_open_row(c, b), 15), 0);
+    wait_drained(2000, "rows for the watermark cases");
+    wait_cycles(4);
+    for (int c = 0; c < 4; c++)
+      for (int b = 0; b < 16; b++)
+        if (wm_kept[c][b] && !(bank_open[c][b] && bank_row[c][b] == wm_open_row(c, b)))
+          fail($sformatf("channel %0d bank %0d not left open on its row for the watermark cases", c, b));
+    wm_opened = cycle;
+    wm_rows_open = 1;
+  endtask
+
+  // a read phase on channel c with reads waiting: the oldest read is a row hit that finishes
+  // first, the second a row miss that T_RP and T_RCD hold back while held writes arrive. after a
+  // hold, step 0 sends one more write if the applied WM_HIGH is below 29, step 1 writes WM_HIGH to
+  // new_value with a write on the link in the first cycle of the new value, step 2 writes it with
+  // no request. the turn must come when the queue and the input register hold the applied value
+  task automatic wm_high_case(int c, int held, int step, int new_value, string what);
+    int fast;
+    int slow;
+    int first_write;
+    int writes = held;
+    int written = reg_value[REG_WM_HIGH];
+    int old_applied = wm_applied(written, WM_HIGH_LIMIT);
+    int new_applied = wm_applied(new_value, WM_HIGH_LIMIT);
+    longint changed = -1;
+    longint since;
+    longint served;
+    longint slow_last;
+    longint turned = -1;
+    longint due = -1;
+    bit allowed = 0;
+    bit [31:0] value;
+
+    wm_wait_idle(c, what);
+    fast = request_count + pending.size();
+    slow = fast + 1;
+    first_write = fast + 2;
+    wm_slow_turn[c] ^= 1;
+    queue_request(address_of(c, WM_FAST_BANK, wm_row[c][WM_FAST_BANK], pick(0, 14)), 0);
+    queue_request(address_of(c, WM_SLOW_BANK, wm_open_row(c, WM_SLOW_BANK), pick(0, 15)), 0);
+    since = cycle;
+    while ((fast >= request_count || requests[fast].last_sideband < 0) && cycle - since < 400)
+      @(posedge clk);
+    for (int k = 0; k < held; k++)
+      queue_request(address_of(c, WM_WRITE_BANK[k / 16], wm_row[c][WM_WRITE_BANK[k / 16]], k % 16), 1);
+    while (pending.size() > 0)
+      @(posedge clk);
+    wait_cycles(WM_HOLD);
+
+    if (step == 0 && old_applied < WM_HIGH_LIMIT) begin
+      queue_request(address_of(c, WM_WRITE_BANK[held / 16], wm_row[c][WM_WRITE_BANK[held / 16]], held % 16), 1);
+      writes++;
+    end else if (step > 0) begin
+      fork
+        axi_write(REG_OFFSET[REG_WM_HIGH], 32'(new_value));
+        begin
+          do
+            @(negedge clk);
+          while (axi_bvalid !== 1'b1);
+          @(posedge clk);
+          changed = cycle + 1;
+          if (step == 1) begin
+            queue_request(address_of(c, WM_WRITE_BANK[held / 16], wm_row[c][WM_WRITE_BANK[held / 16]],
+                                     held % 16), 1);
+            writes++;
+          end
+          @(negedge clk);
+          read_now(REG_OFFSET[REG_WM_HIGH], value);
+        end
+      join
+      if (value !== 32'(new_value))
+        fail($sformatf("%s: WM_HIGH read in the first cycle after the write reads %0d, written %0d", what,
+                       value, new_value));
+    end
+
+    // the slow read done and a write started, seen on the sideband; the writes drain meanwhile
+    since = cycle;
+    while (cycle - since < 3000) begin
+      bit started = 0;
+      for (int i = first_write; i < first_write + writes && i < request_count; i++)
+        started |= requests[i].first_column >= 0;
+      if (started && slow < request_count && requests[slow].last_sideband >= 0)
+        break;
+      @(posedge clk);
+    end
+    if (slow >= request_count || requests[fast].last_sideband < 0 || requests[slow].last_sideband < 0) begin
+      fail({what, ": a read of the case was not served"});
+      return;
+    end
+    if (step == 1 && requests[first_write + held].sent != changed)
+      fail($sformatf("%s: the write meant for the first cycle of the new WM_HIGH went on the link in cycle %0d, not %0d",
+                     what, requests[first_write + held].sent, changed));
+    served = requests[fast].last_sideband - 1;
+    slow_last = requests[slow].last_sideband - 2;
+    for (int i = first_write; i < first_write + writes; i++)
+      if (requests[i].first_column >= 0 && (turned < 0 || requests[i].first_column < turned))
+        turned = requests[i].first_column;
+    if (turned < 0) begin
+      fail({what, ": no write of the case started"});
+      return;
+    end
+
+    // the turn needs a cycle before its first WR in which the rules allow it
+    for (longint n = requests[first_write].sent + 3; n < turned && !allowed; n++)
+      allowed = n >= served && (n > slow_last ||
+                                writes_held(c, first_write, n, 1) >= (changed >= 0 && n >= changed ? new_applied : old_applied));
+    if (!allowed)
+      fail($sformatf("%s: read phase turned to writes with a WR in cycle %0d while a read waited and %0d writes were held, WM_HIGH %0d applies as %0d",
+                     what, turned, writes_held(c, first_write, turned - 1, 1),
+                     changed >= 0 && turned - 1 >= changed ? new_value : written,
+                     changed >= 0 && turned - 1 >= changed ? new_applied : old_applied));
+
+    // and the first cycle in which the rules call for it, while the slow read still waits
+    for (longint n = requests[first_write].sent + 3; n <= slow_last && due < 0; n++)
+      if (n >= served && writes_held(c, first_write, n, 1) >= (changed >= 0 && n >= changed ? new_applied : old_applied))
+        due = n;
+    if (due >= 0) begin
+      if (requests[slow].first_column <= due + 2 + WM_SLACK)
+        fail($sformatf("%s: the slow read issued in cycle %0d, too soon to judge a turn due in cycle %0d", what,
+                       requests[slow].first_column, due));
+      else if (turned > due + 2 + WM_SLACK)
+        fail($sformatf("%s: %0d writes held from cycle %0d while a read waited, WM_HIGH %0d applies as %0d, but the first WR came in cycle %0d",
+                       what, writes_held(c, first_write, due, 1), due,
+                       changed >= 0 && due >= changed ? new_value : written,
+                       changed >= 0 && due >= changed ? new_applied : old_applied, turned));
+      // a turn decided in the first cycle of the new value shows as a WR two cycles later
+      if (step == 2 && turned != changed + 2)
+        fail($sformatf("%s: WM_HIGH written at the cfg_clk edge of cycle %0d, first WR in cycle %0d, not %0d",
+                       what, changed - 1, turned, changed + 2));
+    end else if (allowed && writes_held(c, first_write, slow_last, 1) != writes) begin
+      fail($sformatf("%s: only %0d of %0d writes were held while the slow read waited", what,
+                     writes_held(c, first_write, slow_last, 1), writes));
+    end
+    if (allowed && step == 2 && due < 0)
+      fail({what, ": no turn was due after the write of WM_HIGH"});
+    if (due >= 0)
+      $display("%s: read phase on channel %0d, turn due in cycle %0d with %0d writes held, first WR in cycle %0d",
+               what, c, due, writes_held(c, first_write, due, 1), turned);
+    else
+      $display("%s: read phase on channel %0d, no turn due with %0d writes held, first WR in cycle %0d after the read's last burst in cycle %0d",
+               what, c, writes_held(c, first_write, slow_last, 1), turned, slow_last);
+  endtask
+
+  // a write phase on channel c: the oldest write is a row hit and finishes first, the other 28
+  // are row misses to one bank that T_RP and T_RCD hold back, then finish one at a time. a read
+  // arrives once the oldest write has finished. step 1 writes WM_LOW to new_value with the read on
+  // the link in the first cycle of the new value. the phase must turn when the queue holds the
+  // applied value or fewer, and the read then issue as soon as its timings allow
+  task automatic wm_low_case(int c, int step, int new_value, string what);
+    int first_write;
+    int read;
+    int written = reg_value[REG_WM_LOW];
+    int old_applied = wm_applied(written, WM_LOW_LIMIT);
+    int new_applied = wm_applied(new_value, WM_LOW_LIMIT);
+    longint changed = -1;
+    longint since;
+    longint served;
+    longint arrived;
+    longint read_last;
+    longint last_wr = -1;
+    longint due = -1;
+    bit allowed = 0;
+    bit reported = 0;
+    bit [31:0] value;
+
+    wm_wait_idle(c, what);
+    first_write = request_count + pending.size();
+    read = first_write + 29;
+    wm_slow_turn[c] ^= 1;
+    queue_request(address_of(c, WM_LOW_WRITE_BANK, wm_row[c][WM_LOW_WRITE_BANK], pick(0, 14)), 1);
+    for (int k = 0; k < 28; k++)
+      queue_request(address_of(c, WM_LOW_MISS_BANK, wm_open_row(c, WM_LOW_MISS_BANK), k % 16), 1);
+    since = cycle;
+    while ((first_write >= request_count || requests[first_write].last_sideband < 0) && cycle - since < 400)
+      @(posedge clk);
+    if (step == 0) begin
+      queue_request(address_of(c, WM_LOW_READ_BANK, wm_row[c][WM_LOW_READ_BANK], pick(0, 14)), 0);
+    end else begin
+      fork
+        axi_write(REG_OFFSET[REG_WM_LOW], 32'(new_value));
+        begin
+          do
+            @(negedge clk);
+          while (axi_bvalid !== 1'b1);
+          @(posedge clk);
+          changed = cycle + 1;
+          queue_request(address_of(c, WM_LOW_READ_BANK, wm_row[c][WM_LOW_READ_BANK], pick(0, 14)), 0);
+          @(negedge clk);
+          read_now(REG_OFFSET[REG_WM_LOW], value);
+        end
+      join
+      if (value !== 32'(new_value))
+        fail($sformatf("%s: WM_LOW read in the first cycle after the write reads %0d, written %0d", what,
+                       value, new_value));
+    end
+
+    // the read done, and every burst up to two cycles after it seen on the sideband
+    since = cycle;
+    while ((read >= request_count || requests[read].last_sideband < 0) && cycle - since < 3000)
+      @(posedge clk);
+    wait_cycles(4);
+    if (read >= request_count || requests[read].last_sideband < 0 || requests[first_write].last_sideband < 0) begin
+      fail({what, ": a request of the case was not served"});
+      return;
+    end
+    if (step == 1 && requests[read].sent != changed)
+      fail($sformatf("%s: the read meant for the first cycle of the new WM_LOW went on the link in cycle %0d, not %0d",
+                     what, requests[read].sent, changed));
+    served = requests[first_write].last_sideband - 1;
+    arrived = requests[read].sent + 3;
+    read_last = requests[read].last_sideband - 2;
+    if (writes_held(c, first_write, arrived, 0) != 28 || write_owner(c, first_write, arrived))
+      fail($sformatf("%s: the queue held %0d writes when the read arrived in cycle %0d, not 28 waiting", what,
+                     writes_held(c, first_write, arrived, 0), arrived));
+
+    // the turn needs a cycle before the read's first burst in which the rules allow it
+    for (longint n = arrived; n < requests[read].first_column && !allowed; n++)
+      allowed = n >= served && writes_held(c, first_write, n, 0) <=
+                (changed >= 0 && n >= changed ? new_applied : old_applied);
+    if (!allowed)
+      fail($sformatf("%s: write phase turned to reads with a RD in cycle %0d while %0d writes were queued, WM_LOW %0d applies as %0d",
+                     what, requests[read].first_column, writes_held(c, first_write, requests[read].first_column - 1, 0),
+                     changed >= 0 && requests[read].first_column - 1 >= changed ? new_value : written,
+                     changed >= 0 && requests[read].first_column - 1 >= changed ? new_applied : old_applied));
+
+    // from the first cycle in which the rules call for it no write starts until the read is done,
+    // and with no write owning its bank then the read issues once T_WTRS allows
+    for (longint n = arrived > served ? arrived : served; n <= read_last && due < 0; n++)
+      if (writes_held(c, first_write, n, 0) <= (changed >= 0 && n >= changed ? new_applied : old_applied))
+        due = n;
+    if (due < 0) begin
+      fail($sformatf("%s: no turn was due while the read waited", what));
+    end else begin
+      for (int i = first_write; i < read && !reported; i++)
+        if (requests[i].first_column >= due + 2 && requests[i].first_column <= read_last + 1) begin
+          fail($sformatf("%s: %0d writes queued from cycle %0d while a read waited, WM_LOW %0d applies as %0d, but the write tag %03h started in cycle %0d",
+                         what, writes_held(c, first_write, due, 0), due,
+                         changed >= 0 && due >= changed ? new_value : written,
+                         changed >= 0 && due >= changed ? new_applied : old_applied,
+                         requests[i].tag, requests[i].first_column));
+          reported = 1;
+        end
+      for (int i = first_write; i < read; i++)
+        if (requests[i].last_sideband >= 0 && requests[i].last_sideband - 2 <= due && requests[i].last_sideband - 2 > last_wr)
+          last_wr = requests[i].last_sideband - 2;
+      if (!reported && !write_owner(c, first_write, due) &&
+          requests[read].first_column > (due + 2 > last_wr + reg_value[REG_T_WTRS] ? due + 2 : last_wr + reg_value[REG_T_WTRS]) + WM_SLACK)
+        fail($sformatf("%s: %0d writes queued from cycle %0d while a read waited, WM_LOW %0d applies as %0d, but the RD came in cycle %0d",
+                       what, writes_held(c, first_write, due, 0), due,
+                       changed >= 0 && due >= changed ? new_value : written,
+                       changed >= 0 && due >= changed ? new_applied : old_applied, requests[read].first_column));
+    end
+    $display("%s: write phase on channel %0d, %0d writes queued when the read arrived in cycle %0d, turn due in cycle %0d with %0d writes, RD in cycle %0d",
+             what, c, writes_held(c, first_write, arrived, 0), arrived, due, writes_held(c, first_write, due, 0),
+             requests[read].first_column);
+  endtask
+
+  // writes in mid-traffic, then every value from 24 to 63 of both watermarks, WM_LOW one below
+  // WM_HIGH and last WM_LOW at 63
+  task automatic test_watermarks();
+    longint start;
+    string mid_failed = "";
+    string high_failed = "";
+    string low_failed = "";
+
+    watchdog_cycles = 200000;
+    choose_rows();
+    power_up();
+    start = cycle;
+    for (int c = 0; c < 4; c++) begin
+      for (int b = 0; b < 16; b++)
+        wm_row[c][b] = hot_row[c][b][0];
+      wm_slow_row[c][0] = hot_row[c][c % 2 == 0 ? WM_SLOW_BANK : WM_LOW_MISS_BANK][0];
+      wm_slow_row[c][1] = (wm_slow_row[c][0] + pick(1, 16000)) % 16384;
+      wm_slow_turn[c] = 0;
+      if (c % 2 == 0) begin
+        wm_kept[c][WM_FAST_BANK] = 1;
+        wm_kept[c][WM_SLOW_BANK] = 1;
+        wm_kept[c][WM_WRITE_BANK[0]] = 1;
+        wm_kept[c][WM_WRITE_BANK[1]] = 1;
+      end else begin
+        wm_kept[c][WM_LOW_WRITE_BANK] = 1;
+        wm_kept[c][WM_LOW_MISS_BANK] = 1;
+        wm_kept[c][WM_LOW_READ_BANK] = 1;
+      end
+    end
+
+    // long T_RP and T_RCD hold the slow read and the missing writes back, T_CCDL spaces the writes
+    // of one bank so that the next one cannot start in the cycle after a turn
+    set_register(REG_BATCH_MAX, 255);
+    set_register(REG_T_RP, 63);
+    set_register(REG_T_RCD, 63);
+    set_register(REG_T_CCDL, 4);
+    wm_open_rows();
+
+    // writes in mid-traffic, with an access in the first cycle of the new value
+    set_register(REG_WM_LOW, 20);
+    set_register(REG_WM_HIGH, 27);
+    for (int step = 1; step <= 3; step++) begin
+      int errors_before = total_errors();
+      string what;
+
+      case (step)
+        1: begin
+          what = "WM_HIGH from 27 to 45 with a write in the first cycle";
+          wm_high_case(0, 26, 1, 45, what);
+        end
+        2: begin
+          what = "WM_HIGH from 45 to 27 with 27 writes held";
+          wm_high_case(2, 27, 2, 27, what);
+        end
+        default: begin
+          what = "WM_LOW from 20 to 40 with a read in the first cycle";
+          set_register(REG_WM_HIGH, 45);
+          wm_low_case(1, 1, 40, what);
+        end
+      endcase
+      if (total_errors() > errors_before)
+        mid_failed = {mid_failed, "; ", what};
+    end
+
+    // the sweep, WM_LOW written first where WM_HIGH comes down
+    for (int value = 24; value <= 64; value++) begin
+      int high = value < 64 ? value : 63;
+      int low = value - 1;
+      int pair = 2 * (value % 2);
+      int errors_before;
+      string what = $sformatf("WM_HIGH %0d, WM_LOW %0d", high, low);
+
+      if (cycle - wm_opened > WM_REOPEN_CYCLES)
+        wm_open_rows();
+      if (high < reg_value[REG_WM_HIGH])
+        set_register(REG_WM_LOW, low);
+      set_register(REG_WM_HIGH, high);
+      set_register(REG_WM_LOW, low);
+      expect_register(REG_OFFSET[REG_WM_HIGH], 32'(high), {what, ": WM_HIGH"});
+      expect_register(REG_OFFSET[REG_WM_LOW], 32'(low), {what, ": WM_LOW"});
+      errors_before = total_errors();
+      if (value < 64)
+        wm_high_case(pair, wm_applied(high, WM_HIGH_LIMIT) < WM_HIGH_LIMIT ? wm_applied(high, WM_HIGH_LIMIT) - 1 : 28,
+                     0, 0, what);
+      if (total_errors() > errors_before)
+        high_failed = {high_failed, $sformatf(" %0d", high)};
+      errors_before = total_errors();
+      wm_low_case(pair + 1, 0, 0, what);
+      if (total_errors() > errors_before)
+        low_failed = {low_failed, $sformatf(" %0d", low)};
+    end
+    wait_drained(4000, "watermark cases");
+    if (wm_refreshes > 0)
+      fail($sformatf("%0d REFpbs to banks kept open for the cases, which a forced refresh may have disturbed",
+                     wm_refreshes));
+    if (mid_failed != "")
+      $display("watermarks: mid-traffic cases failed%s", mid_failed);
+    if (high_failed != "" || low_failed != "")
+      $display("watermarks: cases failed at WM_HIGH%s and at WM_LOW%s", high_failed == "" ? " none" : high_failed,
+               low_failed == "" ? " none" : low_failed);
+    $display("watermarks: %0d cycles, %0d requests", cycle - start, request_count);
+
+    set_register(REG_WM_LOW, REG_DEFAULT[REG_WM_LOW]);
+    restore_defaults();
+    check_all_registers("after the watermarks");
+    finish_run();
+  endtask
+
   task automatic run_test();
     case (test_name)
       "stream_workload": test_stream_workload();
@@ -2855,6 +3330,7 @@ module sch_tb;
       "read_turn": test_read_turn();
       "refresh_phases": test_refresh_phases();
       "reset_paths": test_reset_paths();
+      "watermarks": test_watermarks();
       default: begin
         $display("ERROR unknown test %s", test_name);
         $display("BENCH FAIL");
diff --git a/tb/sch_tb_pkg.sv b/tb/sch_tb_pkg.sv
index d5003d1..b2d79f2 100644
--- a/tb/sch_tb_pkg.sv
+++ b/tb/sch_tb_pkg.sv
@@ -92,7 +92,7 @@ package sch_tb_pkg;
     32, 1, 6, 6, 7, 7, 4, 4, 6, 3, 3, 4, 4, 4, 6, 4, 7, 12, 4, 6, 6, 8};
 
   localparam int REG_DEFAULT [REG_COUNT] = '{
-    32'h5343_4801, 1, 16, 16, 29, 45, 5, 6, 18, 1, 2, 4, 7, 8, 18, 4, 53, 1615,
+    32'h5343_4802, 1, 16, 16, 29, 45, 5, 6, 18, 1, 2, 4, 7, 8, 18, 4, 53, 1615,
     8, 24, 8, 64};
 
   localparam string REG_NAME [REG_COUNT] = '{
