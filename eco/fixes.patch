diff -ruN a/rtl/sch_chan_output.sv b/rtl/sch_chan_output.sv
--- a/rtl/sch_chan_output.sv
+++ b/rtl/sch_chan_output.sv
@@ -11,6 +11,7 @@
   input  logic [TAG_BITS-1:0] in_tag,
   input  logic [SOURCE_BITS-1:0] in_source,
   input  logic [WBUF_BITS-1:0] in_wbuf,
+  output logic first_hold,
 
   // column register
   input  logic col_valid,
@@ -40,42 +41,74 @@
 
   localparam logic [BEAT_BITS-1:0] LAST_BEAT = '1;
 
-  // payload write, one edge after the queue entry
-  logic write_pending;
-  logic [SLOT_BITS-1:0] write_slot;
-  logic [PAYLOAD_BITS-1:0] write_data;
-  logic write_clk;
+  // payload writes wait in two registers, older first, and the read for a first burst goes ahead of them.
+  // a first burst is picked only when at most one write will be waiting, so a read never finds two
+  logic [1:0] write_valid;
+  logic [1:0][SLOT_BITS-1:0] write_slot;
+  logic [1:0][PAYLOAD_BITS-1:0] write_data;
+  logic read_first;
+  logic write_now;
+
+  assign read_first = col_valid && (col_beat == '0);
+  assign write_now = write_valid[0] && !read_first;
+  assign first_hold = in_valid && (write_valid[1] || (write_valid[0] && read_first));
+
+  logic [1:0] valid_next;
+  logic [1:0][SLOT_BITS-1:0] slot_next;
+  logic [1:0][PAYLOAD_BITS-1:0] data_next;
+
+  always_comb begin
+    valid_next = write_valid;
+    slot_next = write_slot;
+    data_next = write_data;
+    if (write_now) begin
+      valid_next = {1'b0, write_valid[1]};
+      slot_next[0] = write_slot[1];
+      data_next[0] = write_data[1];
+    end
+    if (in_valid && valid_next[0]) begin
+      valid_next[1] = 1'b1;
+      slot_next[1] = in_slot;
+      data_next[1] = {in_tag, in_source, in_wbuf};
+    end else if (in_valid) begin
+      valid_next[0] = 1'b1;
+      slot_next[0] = in_slot;
+      data_next[0] = {in_tag, in_source, in_wbuf};
+    end
+  end
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      write_pending <= 1'b0;
+      write_valid <= '0;
     end else begin
-      write_pending <= in_valid;
+      write_valid <= valid_next;
     end
   end
 
+  logic write_clk;
+
   sch_clock_gate u_write_gate (
     .clk(clk),
-    .enable(in_valid | ~rst_n),
+    .enable(in_valid | write_now | ~rst_n),
     .test_enable(scan_en),
     .gated_clk(write_clk)
   );
 
   always_ff @(posedge write_clk) begin
-    write_slot <= in_slot;
-    write_data <= {in_tag, in_source, in_wbuf};
+    write_slot <= slot_next;
+    write_data <= data_next;
   end
 
-  // payload read for a first burst, from the column register
-  logic read_first;
-
-  assign read_first = col_valid && (col_beat == '0);
-
-  // the queue picks no first burst while the input register is full, so a read never meets a write
-  assign ram_ce = write_pending | read_first;
-  assign ram_we = write_pending;
-  assign ram_addr = 6'(write_pending ? write_slot : col_slot);
-  assign ram_wdata = write_data;
+  // a read of the slot whose write is waiting takes the word from the register, which holds it for
+  // one more cycle because nothing is written while reading
+  logic bypass_next;
+
+  assign bypass_next = read_first && write_valid[0] && (write_slot[0] == col_slot);
+
+  assign ram_ce = write_valid[0] | read_first;
+  assign ram_we = write_now;
+  assign ram_addr = 6'(read_first ? col_slot : write_slot[0]);
+  assign ram_wdata = write_data[0];
 
   // stage 6
   logic read_valid;
@@ -84,6 +117,8 @@
   logic read_last;
   logic [BANK_BITS-1:0] read_bank;
   logic [BEAT_BITS-1:0] read_beat;
+  logic read_bypass;
+  logic [PAYLOAD_BITS-1:0] first_payload;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -99,8 +134,11 @@
     read_last <= (col_beat == LAST_BEAT);
     read_bank <= col_bank;
     read_beat <= col_beat;
+    read_bypass <= bypass_next;
   end
 
+  assign first_payload = read_bypass ? write_data[0] : ram_rdata;
+
   // holding register of each bank, loaded by its owner's first burst
   logic [BANKS-1:0][PAYLOAD_BITS-1:0] holding;
 
@@ -120,7 +158,7 @@
     logic [PAYLOAD_BITS-1:0] held;
 
     always_ff @(posedge holding_clk) begin
-      held <= ram_rdata;
+      held <= first_payload;
     end
 
     assign holding[bank] = held;
@@ -132,7 +170,7 @@
   logic [SOURCE_BITS-1:0] payload_source;
   logic [WBUF_BITS-1:0] payload_wbuf;
 
-  assign payload = read_from_ram ? ram_rdata : holding[read_bank];
+  assign payload = read_from_ram ? first_payload : holding[read_bank];
   assign {payload_tag, payload_source, payload_wbuf} = payload;
 
   always_ff @(posedge clk) begin
diff -ruN a/rtl/sch_chan_queue.sv b/rtl/sch_chan_queue.sv
--- a/rtl/sch_chan_queue.sv
+++ b/rtl/sch_chan_queue.sv
@@ -23,6 +23,7 @@
   input  logic [BANKS-1:0] forcing,
 
   // column timing and write batching
+  input  logic first_hold,
   input  logic [BANK_GROUPS-1:0] read_ready,
   input  logic [BANK_GROUPS-1:0] write_ready,
   input  logic write_phase,
@@ -105,6 +106,17 @@
 
   assign first_ready = bank_column_ready & ~owned & ~forced & ~starved;
 
+  // after a turn the new direction starts only once the owners of the other direction have finished, or
+  // its bursts could restart the turnaround between an owner's bursts for as long as they keep coming
+  logic [DEPTH-1:0] other_owner;
+  logic other_owned;
+
+  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_other_owner
+    assign other_owner[entry] = entry_owner[entry] && (entry_write[entry] != write_phase);
+  end
+
+  assign other_owned = |other_owner;
+
   for (genvar entry = 0; entry < DEPTH; entry++) begin : g_ready
     logic [1:0] group;
     logic spacing_ready;
@@ -113,14 +125,14 @@
 
     assign group = entry_bank[entry][BANK_BITS-1 -: 2];
     assign spacing_ready = entry_write[entry] ? write_ready[group] : read_ready[group];
-    assign start_ready = first_ready[entry_bank[entry]] && !in_valid && !urgent && (entry_write[entry] == write_phase);
+    assign start_ready = first_ready[entry_bank[entry]] && !first_hold && !urgent && !other_owned && (entry_write[entry] == write_phase);
     assign continue_ready = !urgent || forced[entry_bank[entry]];
     assign ready[entry] = entry_valid[entry] && entry_hit[entry] && entry_free[entry] && spacing_ready
                           && (entry_owner[entry] ? continue_ready : start_ready);
   end
 
   // first bursts go ahead of remaining bursts, then the oldest. starting requests early keeps owners in flight
-  // for the cycles in which an enqueue holds off first bursts, and fits more requests into each phase
+  // for the cycles in which waiting payload writes hold off first bursts, and fits more requests into each phase
   logic [DEPTH-1:0][DEPTH-1:0] column_older;
 
   for (genvar entry = 0; entry < DEPTH; entry++) begin : g_column_rank
@@ -260,18 +272,24 @@
     end
   end
 
-  // older requests to the same line, less any that issues its last burst in this cycle
+  // older requests to the same line. one whose last burst is picked in this cycle still counts, and is
+  // released with the others when that burst leaves the column register
+  logic [DEPTH-1:0] in_same_line;
   logic [DEPTH-1:0] in_dep;
   logic in_free;
+  logic in_waiting;
 
   for (genvar entry = 0; entry < DEPTH; entry++) begin : g_dep
-    assign in_dep[entry] = entry_valid[entry] && !(grant[entry] && last_beat[entry])
-                           && (entry_bank[entry] == in_bank) && (entry_row[entry] == in_row)
-                           && (entry_line[entry] == in_line);
+    assign in_same_line[entry] = (entry_bank[entry] == in_bank) && (entry_row[entry] == in_row)
+                                 && (entry_line[entry] == in_line);
+    assign in_dep[entry] = entry_valid[entry] && in_same_line[entry];
   end
 
   assign in_free = ~|in_dep;
 
+  // a request whose last burst is in the column register is queued until the next cycle
+  assign in_waiting = in_valid && ~|((entry_valid | retired) & in_same_line);
+
   // entries
   logic age_clk;
 
@@ -473,8 +491,8 @@
     queued = '0;
     current_hit = '0;
     current_miss = '0;
-    read_waiting = in_valid && !in_write;
-    write_waiting = in_valid && in_write;
+    read_waiting = (in_waiting && !in_write) || (|retired && !col_write);
+    write_waiting = (in_waiting && in_write) || (|retired && col_write);
     queued[in_bank] = in_valid;
     for (int entry = 0; entry < DEPTH; entry++) begin
       queued |= {BANKS{entry_valid[entry]}} & entry_in_bank[entry];
diff -ruN a/rtl/sch_chan_refresh.sv b/rtl/sch_chan_refresh.sv
--- a/rtl/sch_chan_refresh.sv
+++ b/rtl/sch_chan_refresh.sv
@@ -15,7 +15,8 @@
 
   output logic [BANKS-1:0] owed,
   output logic [BANKS-1:0] forced,
-  output logic [BANKS-1:0] forcing
+  output logic [BANKS-1:0] forcing,
+  output logic [BANK_BITS-1:0] due_bank
 );
 
   // the interval of T cycles is split into one phase a bank. with T = 16q + r, phase k lasts q cycles,
@@ -93,17 +94,24 @@
     assign bank_phase_end[bank] = phase_end && (phase_bank == BANK_BITS'(bank));
   end
 
-  logic [BANKS-1:0][POSTPONE_BITS-1:0] owed_count;
-  logic [BANKS-1:0][POSTPONE_BITS-1:0] owed_count_next;
+  // the bank whose phase runs falls due first, so forced REFpbs are taken in phase order from it
+  assign due_bank = phase_bank;
+
+  // a count may rise above the limit, after a lowered REF_POSTPONE or a phase end ahead of the REFpb,
+  // and is paid back by REFpbs. it saturates at its top value, which no supported setting reaches
+  localparam int OWED_BITS = POSTPONE_BITS + 1;
+
+  logic [BANKS-1:0][OWED_BITS-1:0] owed_count;
+  logic [BANKS-1:0][OWED_BITS-1:0] owed_count_next;
   logic [BANKS-1:0] forced_next;
 
   always_comb begin
     for (int bank = 0; bank < BANKS; bank++) begin
-      owed_count_next[bank] = owed_count[bank] - POSTPONE_BITS'(refresh[bank]);
-      if (bank_phase_end[bank] && refresh_enable && owed_count_next[bank] < postpone) begin
+      owed_count_next[bank] = owed_count[bank] - OWED_BITS'(refresh[bank]);
+      if (bank_phase_end[bank] && refresh_enable && owed_count_next[bank] != '1) begin
         owed_count_next[bank] = owed_count_next[bank] + 1'b1;
       end
-      forced_next[bank] = refresh_enable && (owed_count_next[bank] >= postpone);
+      forced_next[bank] = refresh_enable && (owed_count_next[bank] >= OWED_BITS'(postpone));
     end
   end
 
@@ -115,7 +123,7 @@
 
   always_comb begin
     for (int bank = 0; bank < BANKS; bank++) begin
-      forcing[bank] = refresh_enable && ((owed_count[bank] >= postpone) || (bank_phase_end[bank] && owed_count[bank] == postpone_less_one));
+      forcing[bank] = refresh_enable && ((owed_count[bank] >= OWED_BITS'(postpone)) || (bank_phase_end[bank] && owed_count[bank] == OWED_BITS'(postpone_less_one)));
     end
   end
 
@@ -145,7 +153,7 @@
 
     always_ff @(posedge owed_clk) begin
       if (!rst_n) begin
-        owed_count[bank] <= postpone;
+        owed_count[bank] <= OWED_BITS'(postpone);
       end else begin
         owed_count[bank] <= owed_count_next[bank];
       end
diff -ruN a/rtl/sch_chan_row_pick.sv b/rtl/sch_chan_row_pick.sv
--- a/rtl/sch_chan_row_pick.sv
+++ b/rtl/sch_chan_row_pick.sv
@@ -14,6 +14,7 @@
   input  logic [BANKS-1:0] owned,
   input  logic [BANKS-1:0] owed,
   input  logic [BANKS-1:0] forced,
+  input  logic [BANK_BITS-1:0] due_bank,
   input  logic [BANK_GROUPS-1:0] activate_ready,
 
   // queue state
@@ -71,6 +72,7 @@
   // candidates by bank
   logic [BANKS-1:0] group_ready;
   logic [BANKS-1:0] refresh_allowed;
+  logic [BANKS-1:0] refresh_candidate;
   logic [BANKS-1:0] forced_refresh;
   logic [BANKS-1:0] forced_precharge;
   logic [BANKS-1:0] idle_refresh;
@@ -85,7 +87,36 @@
   end
 
   assign refresh_allowed = {BANKS{refresh_enable && startup_done}} & owed & ~bank_open & bank_refresh_ready & group_ready;
-  assign forced_refresh = forced & refresh_allowed;
+  assign refresh_candidate = {BANKS{refresh_enable && startup_done}} & forced & owed & ~bank_open & bank_refresh_ready;
+
+  // forced banks are refreshed in the order in which they fall due, from the bank whose phase runs.
+  // while the first of them waits only for the activate spacing, one other forced bank may pass it, and
+  // then no ACT or REFpb may take the slot that it waits for, or the banks behind it fall due first
+  logic [BANKS-1:0] due_ahead;
+  logic [BANKS-1:0] due_first;
+  logic [BANKS-1:0] first_forced;
+  logic [BANKS-1:0] pass_allowed;
+  logic [BANKS-1:0] pass_first;
+  logic refresh_held;
+  logic passed;
+
+  assign due_ahead = ~((BANKS'(1) << due_bank) - 1'b1);
+  assign due_first = (|(refresh_candidate & due_ahead)) ? (refresh_candidate & due_ahead) : refresh_candidate;
+  assign first_forced = due_first & ~(due_first - 1'b1);
+  assign refresh_held = |(first_forced & ~group_ready);
+
+  assign pass_allowed = refresh_candidate & group_ready & {BANKS{refresh_held && !passed}};
+  assign pass_first = (|(pass_allowed & due_ahead)) ? (pass_allowed & due_ahead) : pass_allowed;
+  assign forced_refresh = (first_forced & group_ready) | (pass_first & ~(pass_first - 1'b1));
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      passed <= 1'b0;
+    end else begin
+      passed <= refresh_held && (passed || |pass_allowed);
+    end
+  end
+
   assign forced_precharge = {BANKS{startup_done}} & forced & bank_open & bank_precharge_ready & ~owned;
   assign turn_refresh = {BANKS{turnaround}} & refresh_allowed & ~queued;
   assign idle_refresh = refresh_allowed & ~queued & {BANKS{!act_waiting}};
@@ -117,16 +148,16 @@
       row_bank = lowest(forced_refresh);
     end else if (|forced_precharge) begin
       row_cmd = ROW_PRE;
-      row_bank = lowest(forced_precharge);
-    end else if (|turn_refresh) begin
+      row_bank = (|(forced_precharge & due_ahead)) ? lowest(forced_precharge & due_ahead) : lowest(forced_precharge);
+    end else if (|turn_refresh && !refresh_held) begin
       row_bank = lowest(turn_refresh);
-    end else if (act_request) begin
+    end else if (act_request && !refresh_held) begin
       row_cmd = ROW_ACT;
       row_bank = act_bank;
     end else if (|miss_precharge) begin
       row_cmd = ROW_PRE;
       row_bank = lowest(miss_precharge);
-    end else if (|idle_refresh) begin
+    end else if (|idle_refresh && !refresh_held) begin
       row_bank = lowest(idle_refresh);
     end else begin
       row_valid = 1'b0;
diff -ruN a/rtl/sch_channel.sv b/rtl/sch_channel.sv
--- a/rtl/sch_channel.sv
+++ b/rtl/sch_channel.sv
@@ -120,6 +120,9 @@
     batch_max <= cfg_batch_max;
   end
 
+  // first bursts held back while payload writes wait
+  logic first_hold;
+
   // channel input register
   logic in_valid;
   logic in_write;
@@ -178,6 +181,7 @@
   logic [BANKS-1:0] owed;
   logic [BANKS-1:0] forced;
   logic [BANKS-1:0] forcing;
+  logic [BANK_BITS-1:0] due_bank;
   logic [BANK_GROUPS-1:0] activate_ready;
   logic [BANK_GROUPS-1:0] read_ready;
   logic [BANK_GROUPS-1:0] write_ready;
@@ -205,6 +209,7 @@
     .owned(owned),
     .owed(owed),
     .forced(forced),
+    .due_bank(due_bank),
     .activate_ready(activate_ready),
     .queued(queued),
     .current_hit(current_hit),
@@ -259,6 +264,7 @@
     .bank_column_ready(bank_column_ready),
     .forced(forced),
     .forcing(forcing),
+    .first_hold(first_hold),
     .read_ready(read_ready),
     .write_ready(write_ready),
     .write_phase(write_phase),
@@ -381,7 +387,8 @@
     .refresh(refresh_picked),
     .owed(owed),
     .forced(forced),
-    .forcing(forcing)
+    .forcing(forcing),
+    .due_bank(due_bank)
   );
 
   // write batching
@@ -426,6 +433,7 @@
     .in_tag(in_tag),
     .in_source(in_source),
     .in_wbuf(in_wbuf),
+    .first_hold(first_hold),
     .col_valid(col_valid),
     .col_write(col_write),
     .col_bank(col_bank),
diff -ruN a/rtl/sch_ing_launch.sv b/rtl/sch_ing_launch.sv
--- a/rtl/sch_ing_launch.sv
+++ b/rtl/sch_ing_launch.sv
@@ -30,7 +30,6 @@
 );
 
   localparam int CHANNEL_BITS = $clog2(CHANNELS);
-  localparam int POINTER_BITS = $clog2(INPUT_DEPTH);
   localparam int COUNT_BITS = $clog2(INPUT_DEPTH + 1);
   localparam int FREE_BITS = $clog2(QUEUE_DEPTH + 1);
 
@@ -49,20 +48,22 @@
     payload_t                payload;
   } request_t;
 
-  request_t                   arrival;
-  request_t                   buffer [INPUT_DEPTH];
-  logic [POINTER_BITS-1:0]    write_pointer;
-  logic [POINTER_BITS-1:0]    read_pointer;
-  logic                       buffer_empty;
-  request_t                   head;
-  logic                       head_valid;
-  logic                       launch;
-  logic [CHANNELS-1:0]        launch_to;
-  logic                       push;
-  logic                       pop;
-  logic [CHANNELS-1:0]        slot_free_q;
+  request_t                          arrival;
+  request_t                          buffer [INPUT_DEPTH];
+  logic [INPUT_DEPTH-1:0]            entry_valid;
+  logic [INPUT_DEPTH-1:0][INPUT_DEPTH-1:0] older;
+  logic [CHANNELS-1:0][INPUT_DEPTH-1:0] waiting;
+  logic [CHANNELS-1:0][INPUT_DEPTH-1:0] oldest;
+  logic [CHANNELS-1:0]               buffered;
+  logic [CHANNELS-1:0]               launch_to;
+  logic [CHANNELS-1:0]               launch_buffered;
+  logic [INPUT_DEPTH-1:0]            pop;
+  logic [INPUT_DEPTH-1:0]            allocate;
+  logic                              bypass;
+  logic                              push;
+  logic [CHANNELS-1:0]               slot_free_q;
   logic [CHANNELS-1:0][FREE_BITS-1:0] queue_free;
-  logic [CHANNELS-1:0]        queue_open;
+  logic [CHANNELS-1:0]               queue_open;
 
   assign arrival = '{
     channel: arrival_channel,
@@ -77,34 +78,68 @@
     }
   };
 
-  // head of the input buffer, or the arrival when the buffer is empty
-  assign buffer_empty = buffer_count == '0;
-  assign head = buffer_empty ? arrival : buffer[read_pointer];
-  assign head_valid = ~buffer_empty | arrival_valid;
-
   always_comb begin
     for (int c = 0; c < CHANNELS; c++) begin
       queue_open[c] = queue_free[c] != '0;
     end
   end
 
-  assign launch = head_valid & queue_open[head.channel];
-  assign push = arrival_valid & ~(buffer_empty & launch);
-  assign pop = ~buffer_empty & launch;
+  // oldest buffered request of each channel. requests to one channel leave in order, and a channel
+  // whose queue is full holds back only its own requests
+  for (genvar c = 0; c < CHANNELS; c++) begin : g_oldest
+    for (genvar entry = 0; entry < INPUT_DEPTH; entry++) begin : g_entry
+      assign waiting[c][entry] = entry_valid[entry] && (buffer[entry].channel == CHANNEL_BITS'(c));
+      assign oldest[c][entry] = waiting[c][entry] && ~|(waiting[c] & older[entry]);
+    end
+
+    assign buffered[c] = |waiting[c];
+  end
+
+  // one launch a channel, from the buffer or straight from the arrival when none of its channel waits
+  always_comb begin
+    for (int c = 0; c < CHANNELS; c++) begin
+      launch_buffered[c] = buffered[c] & queue_open[c];
+      launch_to[c] = queue_open[c] & (buffered[c] | (arrival_valid & (arrival.channel == CHANNEL_BITS'(c))));
+    end
+  end
+
+  assign bypass = arrival_valid & ~buffered[arrival.channel] & queue_open[arrival.channel];
+  assign push = arrival_valid & ~bypass;
 
   always_comb begin
+    pop = '0;
     for (int c = 0; c < CHANNELS; c++) begin
-      launch_to[c] = launch & (head.channel == CHANNEL_BITS'(c));
+      pop |= oldest[c] & {INPUT_DEPTH{launch_buffered[c]}};
+    end
+  end
+
+  // a credit reserves an entry, so an arrival always finds one free
+  always_comb begin
+    allocate = '0;
+    for (int entry = INPUT_DEPTH - 1; entry >= 0; entry--) begin
+      if (!entry_valid[entry]) begin
+        allocate = '0;
+        allocate[entry] = push;
+      end
     end
   end
 
   // input buffer
+  logic age_clk;
+
+  sch_clock_gate u_age_gate (
+    .clk(clk),
+    .enable(push | ~rst_n),
+    .test_enable(scan_en),
+    .gated_clk(age_clk)
+  );
+
   for (genvar entry = 0; entry < INPUT_DEPTH; entry++) begin : g_entry
     logic entry_clk;
 
     sch_clock_gate u_gate (
       .clk(clk),
-      .enable((push & (write_pointer == POINTER_BITS'(entry))) | ~rst_n),
+      .enable(allocate[entry] | ~rst_n),
       .test_enable(scan_en),
       .gated_clk(entry_clk)
     );
@@ -116,17 +151,51 @@
     end
 
     assign buffer[entry] = stored;
+
+    always_ff @(posedge clk) begin
+      if (!rst_n) begin
+        entry_valid[entry] <= 1'b0;
+      end else if (allocate[entry]) begin
+        entry_valid[entry] <= 1'b1;
+      end else if (pop[entry]) begin
+        entry_valid[entry] <= 1'b0;
+      end
+    end
+
+    // lower triangle only. a new entry is younger than every other entry, valid or not, because the
+    // bits of an empty entry are rewritten before they are used
+    for (genvar other = 0; other < entry; other++) begin : g_age
+      logic other_older;
+
+      always_ff @(posedge age_clk) begin
+        if (allocate[entry]) begin
+          other_older <= 1'b1;
+        end else if (allocate[other]) begin
+          other_older <= 1'b0;
+        end
+      end
+
+      assign older[entry][other] = other_older;
+      assign older[other][entry] = !other_older;
+    end
+
+    assign older[entry][entry] = 1'b0;
+  end
+
+  logic [COUNT_BITS-1:0] pop_count;
+
+  always_comb begin
+    pop_count = '0;
+    for (int c = 0; c < CHANNELS; c++) begin
+      pop_count = pop_count + COUNT_BITS'(launch_buffered[c]);
+    end
   end
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      write_pointer <= '0;
-      read_pointer <= '0;
       buffer_count <= '0;
     end else begin
-      write_pointer <= write_pointer + POINTER_BITS'(push);
-      read_pointer <= read_pointer + POINTER_BITS'(pop);
-      buffer_count <= buffer_count + COUNT_BITS'(push) - COUNT_BITS'(pop);
+      buffer_count <= buffer_count + COUNT_BITS'(push) - pop_count;
     end
   end
 
@@ -171,11 +240,20 @@
       .gated_clk(payload_clk)
     );
 
+    payload_t selected;
+
+    always_comb begin
+      selected = buffered[c] ? '0 : arrival.payload;
+      for (int entry = 0; entry < INPUT_DEPTH; entry++) begin
+        selected |= {$bits(payload_t){oldest[c][entry]}} & buffer[entry].payload;
+      end
+    end
+
     always_ff @(posedge payload_clk) begin
       if (!rst_n) begin
         payload <= '0;
       end else begin
-        payload <= head.payload;
+        payload <= selected;
       end
     end
 
diff -ruN a/rtl/sch_regs.sv b/rtl/sch_regs.sv
--- a/rtl/sch_regs.sv
+++ b/rtl/sch_regs.sv
@@ -50,7 +50,7 @@
   input logic [31:0] perf_data
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5343_4802;
+  localparam logic [31:0] ID_VALUE = 32'h5343_4803;
 
   // register offsets
   localparam logic [11:0] ADDR_ID = 12'h000;
