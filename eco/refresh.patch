diff --git a/model/README.rst b/model/README.rst
index 6803e21..a3ca182 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -24,7 +24,8 @@ Reference model
    * - Command
      - Result
    * - ``python3 model/sch_model.py selftest``
-     - Feeds the checker one legal trace and twelve illegal ones. Every
+     - Feeds the checker three legal traces and sixteen illegal ones, and
+       checks the refresh phases for five values of ``T_REFI``. Every
        illegal trace must be caught under the expected rule. Prints
        ``N passed, N failed``.
    * - ``python3 model/sch_model.py stream``
@@ -62,6 +63,23 @@ same-line order, of the sideband fields and of the refresh limit. The channel
 model asks the same checker whether a command is legal before it issues it,
 and a second instance checks the issued trace.
 
+The checker counts each bank's owed refreshes by the phases of the Refresh
+section of the Scheduling rules. In a trace that starts at reset, the first
+interval starts ``T_RP`` + 1 cycles after the startup's PREab, and bank b's
+phase ends in cycle ceil((b + 1) x ``T_REFI`` / 16) of each interval, counted
+from 1. Its new count may be paid from the next cycle. A trace may carry
+register writes (``Write``) in the cycle in which they reach the channel. A
+written ``T_REFI`` is taken when phase 15 ends, and ``REF_POSTPONE`` and
+``CTRL.refresh_enable`` are taken at once, since the checker does not model
+the cycle by which the forced state follows them. A reset of the ``cfg_clk`` domain
+is a write of every default. A reset of the ``clk`` domain needs a new checker
+with the registers in force.
+
+A phase end that finds its bank at ``REF_POSTPONE`` is reported only if the
+bank was already forced at its previous phase end. A lowered
+``REF_POSTPONE`` and a re-enabled refresh can force a bank between its phase
+ends, and the bank then has until the following one.
+
 The channel model makes the following choices where the rules leave them
 open:
 
@@ -75,10 +93,8 @@ open:
   oldest request of the current direction. Without the first rule a row miss
   can wait forever behind younger hits. Without the direction condition a
   read phase can deadlock behind an older write hit that holds the row.
-* The refresh interval of bank b is offset by b/16 of ``T_REFI``, so banks
-  fall due one at a time. An idle closed bank that owes a refresh is
-  refreshed, and an idle open bank that owes half of ``REF_POSTPONE`` is
-  precharged for it.
+* An idle closed bank that owes a refresh is refreshed, and an idle open
+  bank that owes half of ``REF_POSTPONE`` is precharged for it.
 * The minimum phase applies only while a request of the phase's direction is
   queued. The turn counts the queue and not the input register.
 
@@ -206,8 +222,8 @@ Checks:
        open one, REFpb to a closed one that owes it, each after its bank
        timer, ``T_CCDL`` and the turnaround.
    * - Refresh
-     - A refresh interval never finds a bank that already owes
-       ``REF_POSTPONE``, and every forced bank is refreshed.
+     - No phase ends while its bank already owes ``REF_POSTPONE``, and
+       every forced bank is refreshed.
    * - Starvation
      - A watched request, chosen by the environment, is overtaken by at most
        four younger requests.
@@ -218,12 +234,19 @@ The state space grows with every request and every cycle in which one may
 arrive, so the model is cut down to finish in five minutes. It leaves out:
 the startup and PREab, ``T_RRD`` and ``T_FAW``, separate ``T_RAS``, ``T_WR``
 and ``T_RTP`` (one column-to-PRE time), and the timing of the refresh
-interval. A run carries two requests, so the third queue entry is never
+phases. A run carries two requests, so the third queue entry is never
 filled. Three requests with two bursts each did not finish the liveness check
-within the limit. A refresh interval may
-end in any cycle in which no bank is forced, so the model shows that forcing
-always finishes but not that it finishes within ``T_REFI``. That bound is
-shown by the reference model with the register defaults.
+within the limit.
+
+Refresh is modelled as one interval of four phases, which end one at a time
+in bank order, starting with bank 0. Every bank starts owing
+``REF_POSTPONE``, as after the startup. A phase may end in any cycle in which
+its own bank is not forced, even while other banks are. The model therefore
+shows that forcing always finishes, but not that it finishes before the
+bank's next phase end. That bound is shown by the reference model with the
+register defaults. Register writes and a disabled refresh are not modelled.
+The run takes about three and a half minutes with two threads, most of it in
+the liveness check, and a second interval did not finish within the limit.
 
 Planted faults
 --------------
diff --git a/model/pick.m b/model/pick.m
index 597417c..bdcdd7d 100644
--- a/model/pick.m
+++ b/model/pick.m
@@ -15,7 +15,8 @@ const
   T_COLUMN_TO_PRE: 2;
   T_TURN: 3;
   REF_POSTPONE: 2;
-  REFRESH_TICKS: 1;
+  REFRESH_INTERVALS: 1;
+  PHASES: BANKS * REFRESH_INTERVALS;
 
   -- write batching
   WM_HIGH: 2;
@@ -81,7 +82,7 @@ var
   inputValid: boolean;
   input: Request;
   owed: array [Bank] of Owed;
-  ticksLeft: 0..REFRESH_TICKS;
+  phasesLeft: 0..PHASES;
   writePhase: boolean;
   phaseColumns: 0..BATCH_MAX;
   phaseServed: boolean;
@@ -109,6 +110,12 @@ begin
   return owed[bank] = REF_POSTPONE;
 end;
 
+-- phases end one bank at a time in bank order, from bank 0
+function PhaseBank(): Bank;
+begin
+  return (PHASES - phasesLeft) % BANKS;
+end;
+
 function Owner(bank: Bank): boolean;
 begin
   return exists i: EntryIndex do i < count & queue[i].bank = bank & queue[i].beat > 0 endexists;
@@ -187,7 +194,7 @@ begin
   undefine queue;
   inputValid := false;
   undefine input;
-  ticksLeft := REFRESH_TICKS;
+  phasesLeft := PHASES;
   writePhase := false;
   phaseColumns := 0;
   phaseServed := false;
@@ -216,6 +223,7 @@ var
   turn: boolean;
   slotUsed: boolean;
   hitBefore: boolean;
+  phaseBank: Bank;
 begin
   -- column pick
   columnValid := false;
@@ -344,17 +352,16 @@ begin
     undefine pick;
   endif;
 
-  -- bank timers and refresh interval
+  -- bank timers and refresh phase
   for b: Bank do
     if timer[b] > 0 then timer[b] := timer[b] - 1; endif;
   endfor;
   if turnTimer > 0 then turnTimer := turnTimer - 1; endif;
   if tick then
-    ticksLeft := ticksLeft - 1;
-    for b: Bank do
-      assert owed[b] < REF_POSTPONE "bank owes more than REF_POSTPONE refreshes";
-      owed[b] := owed[b] + 1;
-    endfor;
+    phaseBank := PhaseBank();
+    assert owed[phaseBank] < REF_POSTPONE "bank owes more than REF_POSTPONE refreshes";
+    owed[phaseBank] := owed[phaseBank] + 1;
+    phasesLeft := phasesLeft - 1;
   endif;
 
   if inputValid then
@@ -489,7 +496,7 @@ end;
 
 function TickAllowed(tick: boolean): boolean;
 begin
-  return !tick | (ticksLeft > 0 & !exists b: Bank do Forced(b) endexists);
+  return !tick | (phasesLeft > 0 & !Forced(PhaseBank()));
 end;
 
 ruleset tick: boolean do
diff --git a/model/sch_model.py b/model/sch_model.py
index 9ebb922..5f8e789 100644
--- a/model/sch_model.py
+++ b/model/sch_model.py
@@ -85,6 +85,13 @@ class Request:
         return self.valid_cycle + INPUT_REGISTER_DELAY + 1
 
 
+@dataclass
+class Write:
+    cycle: int
+    register: str
+    value: int
+
+
 @dataclass
 class Command:
     cycle: int
@@ -116,12 +123,19 @@ class RuleChecker:
         self.last_read = NEVER
         self.last_write = [NEVER] * 4
         self.owed = [self.config["ref_postpone"]] * BANKS
+        self.forced_at_phase_end = [False] * BANKS
         self.requests = {}
         self.arrival_order = []
         self.owner = [None] * BANKS
         self.row_slot = (None, None)
         self.column_slot = (None, None)
-        self.refresh_cycle = None
+
+        # after reset the phases wait for the startup and start T_RP after its PREab; a trace that does
+        # not start at reset has them running from its first cycle
+        self.refresh_cycle = None if startup else 0
+        self.phase_total = 0
+        self.phase_bank = 0
+        self.interval = self.config["t_refi"]
 
     def report(self, cycle, rule, text):
         self.violations.append((cycle, rule, text))
@@ -131,20 +145,38 @@ class RuleChecker:
             self.report(cycle, "timing", f"{text} after {cycle - since} cycles "
                                          f"({parameter.upper()} {self.config[parameter]})")
 
-    # each bank's interval is offset by its number, so refreshes fall due one bank at a time
+    def forced(self, bank):
+        return bool(self.config["refresh_enable"]) and self.owed[bank] >= self.config["ref_postpone"]
+
     def advance(self, cycle):
-        if self.refresh_cycle is None or not self.config["refresh_enable"]:
-            return
-        interval = self.config["t_refi"]
-        while self.refresh_cycle < cycle:
+        """Apply the phase ends of every cycle before this one."""
+        while self.refresh_cycle is not None and self.refresh_cycle < cycle:
+            self.phase_total += BANKS
+            if self.phase_total >= self.interval:
+                self.phase_total -= self.interval
+                self.phase_end(self.refresh_cycle, self.phase_bank)
+                if self.phase_bank == BANKS - 1:
+                    self.interval = self.config["t_refi"]
+                self.phase_bank = (self.phase_bank + 1) % BANKS
             self.refresh_cycle += 1
-            for bank in range(BANKS):
-                if (self.refresh_cycle - bank * interval // BANKS) % interval == 0:
-                    if self.owed[bank] >= self.config["ref_postpone"]:
-                        self.report(self.refresh_cycle, "refresh",
-                                    f"bank {bank} owes more than REF_POSTPONE refreshes")
-                    else:
-                        self.owed[bank] += 1
+
+    # a bank at the limit loses a refresh only if it was already forced at its previous phase end.
+    # the startup, a lowered REF_POSTPONE and a re-enable force banks between phase ends.
+    def phase_end(self, cycle, bank):
+        if not self.config["refresh_enable"]:
+            return
+        if self.owed[bank] < self.config["ref_postpone"]:
+            self.owed[bank] += 1
+        elif self.forced_at_phase_end[bank]:
+            self.report(cycle, "refresh", f"bank {bank} owes more than REF_POSTPONE refreshes")
+        self.forced_at_phase_end[bank] = self.forced(bank)
+
+    def write(self, write):
+        """A register value in force from the given cycle on."""
+        self.advance(write.cycle)
+        self.config[write.register] = write.value
+        self.forced_at_phase_end = [was and self.forced(bank)
+                                    for bank, was in enumerate(self.forced_at_phase_end)]
 
     def arrive(self, request):
         self.requests[request.tag] = request
@@ -173,7 +205,8 @@ class RuleChecker:
                 self.report(cycle, "startup", f"PREab in cycle {cycle}, before {STARTUP_CYCLES}")
             if self.applying:
                 self.startup_done = True
-                self.refresh_cycle = cycle
+                self.refresh_cycle = cycle + self.config["t_rp"] + 1
+                self.interval = self.config["t_refi"]
                 self.last[PRE] = [cycle] * BANKS
                 self.open_row = [None] * BANKS
             return
@@ -234,6 +267,7 @@ class RuleChecker:
             self.last[PRE] = [cycle] * BANKS
         elif kind == REFPB:
             self.owed[bank] = max(0, self.owed[bank] - 1)
+            self.forced_at_phase_end[bank] &= self.forced(bank)
             self.last[REFPB][bank] = cycle
         if kind in (ACT, REFPB):
             self.activates = self.activates[-3:] + [(cycle, bank)]
@@ -324,14 +358,17 @@ class RuleChecker:
                 del self.requests[command.tag]
 
     def check(self, trace):
-        """Feed a whole trace of ("request", Request) and ("command", Command) events."""
+        """Feed a whole trace of ("request", Request), ("command", Command) and ("write", Write) events."""
         for kind, item in trace:
             if kind == "request":
                 self.arrive(Request(**vars(item)))
+            elif kind == "write":
+                self.write(item)
             else:
                 self.command(item)
-        if self.refresh_cycle is not None and trace:
-            self.advance(max(item.cycle for kind, item in trace if kind == "command"))
+        timed = [item.cycle for kind, item in trace if kind != "request"]
+        if timed:
+            self.advance(max(timed))
         return self.violations
 
 
@@ -362,7 +399,7 @@ class Channel:
             self.checker.command(command)
 
     def forced(self, bank):
-        return self.config["refresh_enable"] and self.rules.owed[bank] >= self.config["ref_postpone"]
+        return self.rules.forced(bank)
 
     def owner_of(self, bank):
         return self.rules.owner[bank]
@@ -633,6 +670,40 @@ def legal_prefix():
     return trace
 
 
+def refreshed(bank, cycles):
+    """Startup, then REFpb to one bank in each of the given cycles."""
+    trace = [("command", Command(STARTUP_CYCLES, PREAB))]
+    for cycle in cycles:
+        trace.append(("command", Command(cycle, REFPB, bank=bank)))
+    return trace
+
+
+def ceiling(numerator, denominator):
+    return -(-numerator // denominator)
+
+
+def phase_problems():
+    """Each bank must owe one more refresh once an interval, in bank order, one phase after the last."""
+    problems = []
+    for t_refi in (16, 17, 100, 1615, 4095):
+        checker = RuleChecker(dict(DEFAULTS, t_refi=t_refi, ref_postpone=15), startup=False)
+        checker.owed = [0] * BANKS
+        rises = []
+        for cycle in range(2 * t_refi + 1):
+            before = list(checker.owed)
+            checker.advance(cycle)
+            rises += [(cycle, bank) for bank in range(BANKS) if checker.owed[bank] > before[bank]]
+        if len(rises) != 2 * BANKS:
+            problems.append(f"T_REFI {t_refi}: {len(rises)} phase ends in two intervals")
+        previous = 0
+        for index, (cycle, bank) in enumerate(rises):
+            if bank != index % BANKS or cycle - previous not in (t_refi // BANKS, ceiling(t_refi, BANKS)):
+                problems.append(f"T_REFI {t_refi}: bank {bank} due in cycle {cycle}, "
+                                f"{cycle - previous} cycles after the previous bank")
+            previous = cycle
+    return problems
+
+
 def selftest():
     cases = {}
 
@@ -692,6 +763,32 @@ def selftest():
              ("command", Command(3 * DEFAULTS["t_refi"], ACT, bank=0, row=0))]
     cases["refresh never issued"] = (trace, "refresh", {})
 
+    # interval cycle 1 is T_RP + 1 cycles after the PREab in cycle 128, model cycle 145, so bank 5's phase
+    # ends in model cycle 144 + ceil(6 x 1615 / 16) = 750 and its REFpb may follow from cycle 751
+    single = {"ref_postpone": 1}
+    cases["REFpb as bank 5's phase ends"] = (refreshed(5, (144, 751)), None, single)
+    cases["REFpb before bank 5's phase ends"] = (refreshed(5, (144, 750)), "refresh", single)
+
+    # the running interval keeps 1615, the next one is 800 and its phase 0 ends 50 cycles in
+    trace = refreshed(0, (144, 300)) + [("write", Write(500, "t_refi", 800)),
+                                         ("command", Command(1810, REFPB, bank=0))]
+    cases["T_REFI written mid-interval, REFpb in time"] = (trace, None, single)
+    trace = refreshed(0, (144, 300)) + [("write", Write(500, "t_refi", 800)),
+                                         ("command", Command(1809, REFPB, bank=0))]
+    cases["T_REFI written mid-interval, REFpb early"] = (trace, "refresh", single)
+
+    # bank 5's phase ends while refresh is off, and the next end is in the second interval
+    trace = refreshed(5, (144,)) + [("write", Write(444, "refresh_enable", 0)),
+                                    ("write", Write(844, "refresh_enable", 1)),
+                                    ("command", Command(1244, REFPB, bank=5))]
+    cases["phase ends while refresh is disabled"] = (trace, "refresh", single)
+
+    # seven of the eight startup refreshes, then the limit drops to the one still owed
+    trace = refreshed(5, range(144, 500, 53)) + [("write", Write(644, "ref_postpone", 1)),
+                                                 ("command", Command(764, REFPB, bank=5)),
+                                                 ("command", Command(824, REFPB, bank=5))]
+    cases["REF_POSTPONE lowered mid-interval"] = (trace, "refresh", {})
+
     failures = 0
     for name, (trace, expected, changes) in cases.items():
         violations = RuleChecker(dict(DEFAULTS, **changes)).check(trace)
@@ -703,7 +800,12 @@ def selftest():
         failures += not ok
         found = "; ".join(f"{rule}: {text}" for _, rule, text in violations[:2]) or "no violation"
         print(f"{'pass' if ok else 'FAIL'}  {name:48s} {found}")
-    print(f"{len(cases) - failures} passed, {failures} failed")
+
+    problems = phase_problems()
+    failures += bool(problems)
+    print(f"{'FAIL' if problems else 'pass'}  {'two banks never due in one sixteenth':48s} "
+          f"{problems[0] if problems else 'no violation'}")
+    print(f"{len(cases) + 1 - failures} passed, {failures} failed")
     return 1 if failures else 0
 
 
diff --git a/rtl/sch_chan_refresh.sv b/rtl/sch_chan_refresh.sv
index 018d858..43d67e6 100644
--- a/rtl/sch_chan_refresh.sv
+++ b/rtl/sch_chan_refresh.sv
@@ -6,6 +6,7 @@ module sch_chan_refresh
 
   input  logic refresh_enable,
   input  logic [T_REFI_BITS-1:0] refi_hold,
+  input  logic [T_RP_BITS-1:0] rp_hold,
   input  logic [POSTPONE_BITS-1:0] postpone,
 
   // REFpb picked in this cycle
@@ -16,22 +17,81 @@ module sch_chan_refresh
   output logic [BANKS-1:0] forcing
 );
 
-  logic [T_REFI_BITS-1:0] interval_count;
+  // the interval of T cycles is split into one phase a bank. with T = 16q + r, phase k lasts q cycles,
+  // plus one where a four-bit sum that starts at 15 and grows by r carries, so that phase k ends in
+  // cycle ceil((k + 1) T / 16). each phase is counted down to zero, and its end is registered a cycle ahead
+  localparam int PHASE_BITS = T_REFI_BITS - BANK_BITS + 1;
+
+  logic [PHASE_BITS-1:0] phase_count;
+  logic phase_end;
+  logic [BANK_BITS-1:0] phase_bank;
+  logic [BANK_BITS-1:0] phase_sum;
+  logic [PHASE_BITS-1:0] phase_long;
+  logic [PHASE_BITS-1:0] phase_short;
+  logic [BANK_BITS-1:0] phase_remainder;
   logic interval_end;
+  logic [BANKS-1:0] bank_phase_end;
+
+  assign interval_end = phase_end && (phase_bank == BANK_BITS'(BANKS - 1));
+
+  // a changed tREFI is taken at the end of the running interval; refi_hold is tREFI less one, so the
+  // first phase of an interval is counted from its upper bits
+  logic [T_REFI_BITS-1:0] refi_length;
+  logic [BANK_BITS-1:0] sum_next;
+  logic [BANK_BITS:0] sum_step;
+  logic [PHASE_BITS-1:0] count_reload;
+
+  assign refi_length = refi_hold + 1'b1;
+  assign sum_next = phase_sum + phase_remainder;
+  assign sum_step = {1'b0, sum_next} + {1'b0, phase_remainder};
+  assign count_reload = sum_step[BANK_BITS] ? phase_long : phase_short;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || interval_end) begin
+      phase_long <= PHASE_BITS'(refi_length[T_REFI_BITS-1:BANK_BITS]);
+      phase_short <= PHASE_BITS'(refi_length[T_REFI_BITS-1:BANK_BITS]) - 1'b1;
+      phase_remainder <= refi_length[BANK_BITS-1:0];
+    end
+  end
 
-  assign interval_end = (interval_count == '0);
+  // after reset the first interval starts tRP after the startup's PREab, when its REFpbs may begin, so that
+  // no bank falls due while it still owes the limit from before the reset; rp_hold is tRP less one
+  logic [PHASE_BITS-1:0] first_count;
+
+  assign first_count = PHASE_BITS'(refi_hold[T_REFI_BITS-1:BANK_BITS]) + PHASE_BITS'(rp_hold)
+                       + PHASE_BITS'(STARTUP_CYCLES + 1);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      phase_bank <= '0;
+    end else if (phase_end) begin
+      phase_bank <= phase_bank + 1'b1;
+    end
+  end
 
-  // a changed tREFI is loaded at the end of the running interval
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      interval_count <= refi_hold;
+      phase_sum <= '1;
+      phase_count <= first_count;
+      phase_end <= 1'b0;
     end else if (interval_end) begin
-      interval_count <= refi_hold;
+      phase_sum <= '1;
+      phase_count <= PHASE_BITS'(refi_hold[T_REFI_BITS-1:BANK_BITS]);
+      phase_end <= (refi_hold[T_REFI_BITS-1:BANK_BITS] == '0);
+    end else if (phase_end) begin
+      phase_sum <= sum_next;
+      phase_count <= count_reload;
+      phase_end <= (count_reload == '0);
     end else begin
-      interval_count <= interval_count - 1'b1;
+      phase_count <= phase_count - 1'b1;
+      phase_end <= (phase_count == PHASE_BITS'(1));
     end
   end
 
+  for (genvar bank = 0; bank < BANKS; bank++) begin : g_phase
+    assign bank_phase_end[bank] = phase_end && (phase_bank == BANK_BITS'(bank));
+  end
+
   logic [BANKS-1:0][POSTPONE_BITS-1:0] owed_count;
   logic [BANKS-1:0][POSTPONE_BITS-1:0] owed_count_next;
   logic [BANKS-1:0] forced_next;
@@ -39,7 +99,7 @@ module sch_chan_refresh
   always_comb begin
     for (int bank = 0; bank < BANKS; bank++) begin
       owed_count_next[bank] = owed_count[bank] - POSTPONE_BITS'(refresh[bank]);
-      if (interval_end && refresh_enable && owed_count_next[bank] < postpone) begin
+      if (bank_phase_end[bank] && refresh_enable && owed_count_next[bank] < postpone) begin
         owed_count_next[bank] = owed_count_next[bank] + 1'b1;
       end
       forced_next[bank] = refresh_enable && (owed_count_next[bank] >= postpone);
@@ -54,7 +114,7 @@ module sch_chan_refresh
 
   always_comb begin
     for (int bank = 0; bank < BANKS; bank++) begin
-      forcing[bank] = refresh_enable && ((owed_count[bank] >= postpone) || (interval_end && owed_count[bank] == postpone_less_one));
+      forcing[bank] = refresh_enable && ((owed_count[bank] >= postpone) || (bank_phase_end[bank] && owed_count[bank] == postpone_less_one));
     end
   end
 
diff --git a/rtl/sch_channel.sv b/rtl/sch_channel.sv
index c06fa00..83b0e94 100644
--- a/rtl/sch_channel.sv
+++ b/rtl/sch_channel.sv
@@ -375,6 +375,7 @@ module sch_channel
     .rst_n(rst_n),
     .refresh_enable(refresh_enable),
     .refi_hold(refi_hold),
+    .rp_hold(rp_hold),
     .postpone(postpone),
     .refresh(refresh_picked),
     .owed(owed),
