`include "lockstep.svh"

module refresh_lockstep;
  import sch_pkg::*;

  localparam int RESET_ODDS = 3000;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic rst_n;
  logic refresh_enable;
  logic [T_REFI_BITS-1:0] refi_hold;
  logic [T_RP_BITS-1:0] rp_hold;
  logic [POSTPONE_BITS-1:0] postpone;
  logic [BANKS-1:0] refresh;

  logic [BANKS-1:0] released_owed, gated_owed;
  logic [BANKS-1:0] released_forced, gated_forced;
  logic [BANKS-1:0] released_forcing, gated_forcing;

  sch_chan_refresh_released released (
    .clk(clk), .rst_n(rst_n),
    .refresh_enable(refresh_enable), .refi_hold(refi_hold), .rp_hold(rp_hold), .postpone(postpone),
    .refresh(refresh),
    .owed(released_owed), .forced(released_forced), .forcing(released_forcing)
  );

  sch_chan_refresh gated (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
    .refresh_enable(refresh_enable), .refi_hold(refi_hold), .rp_hold(rp_hold), .postpone(postpone),
    .refresh(refresh),
    .owed(gated_owed), .forced(gated_forced), .forcing(gated_forcing)
  );

  int cycles;
  int cycle;
  bit unconstrained;
  int reset_left;
  int resets;
  int startup_left;
  int refreshes;
  int phase_ends;

  // gate-cycles with the gated form's clock stopped, so that a pass is not one of gates left open
  int gate_cycles;
  int closed_cycles;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_closed
    always @(posedge clk) begin
      if (rst_n) begin
        gate_cycles++;
        closed_cycles += !gated.g_owed[bank].u_owed_gate.enable;
      end
    end
  end

  // T_REFI from 192 cycles (32 times the longer of tRRDL and tFAW/4) to the top of its field, short
  // intervals more often so that every bank's phase ends many times; REF_POSTPONE from 1 to 15.
  // The channel registers these every cycle, so they may change at any time
  task automatic new_setting(input bit all);
    int field = $urandom_range(3);
    if (unconstrained) begin
      if (all || field == 0) refresh_enable = $urandom;
      if (all || field == 1) refi_hold = $urandom_range(1) ? $urandom_range(63) : $urandom;
      if (all || field == 2) rp_hold = $urandom;
      if (all || field == 3) postpone = $urandom;
    end else begin
      if (all || field == 0) refresh_enable = ($urandom_range(3) != 0);
      if (all || field == 1) refi_hold = $urandom_range(3) != 0 ? $urandom_range(400, 191) : $urandom_range(4094, 191);
      if (all || field == 2) rp_hold = $urandom_range(62, 15);
      if (all || field == 3) postpone = $urandom_range(15, 1);
    end
  endtask

  // the row picker sends at most one REFpb a cycle, only with refresh enabled, only to a bank that
  // owes one and only once the startup (128 cycles, PREab, tRP) is over
  task automatic pick_refresh();
    int choices[$];
    if (startup_left > 0) begin
      startup_left--;
      return;
    end
    if (!refresh_enable || $urandom_range(9) != 0) return;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (released_owed[bank]) choices.push_back(bank);
    end
    if (choices.size() == 0) return;
    refresh[choices[$urandom_range(choices.size() - 1)]] = 1'b1;
  endtask

  task automatic compare();
    if (!unconstrained) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        `LOCKSTEP_SAME($sformatf("owed_count[%0d]", bank), released.owed_count[bank], gated.owed_count[bank])
      end
    end
    `LOCKSTEP_SAME("owed", released_owed, gated_owed)
    `LOCKSTEP_SAME("forced", released_forced, gated_forced)
    `LOCKSTEP_SAME("forcing", released_forcing, gated_forcing)
  endtask

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 50000;
    unconstrained = $test$plusargs("unconstrained");
    reset_left = 8;
    resets = 1;
    new_setting(1'b1);
    refresh_enable = 1'b1;
    refresh = '0;

    for (cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      `LOCKSTEP_RESET
      if (!rst_n) startup_left = STARTUP_CYCLES + rp_hold + 2;
      if ($urandom_range(unconstrained ? 99 : 999) == 0) new_setting(1'b0);
      refresh = '0;
      if (unconstrained) begin
        for (int bank = 0; bank < BANKS; bank++) refresh[bank] = ($urandom_range(15) == 0);
      end else if (rst_n) begin
        pick_refresh();
      end
      if (refresh != '0) refreshes++;
      if (rst_n && released.phase_end) phase_ends++;
      #1;
      compare();
    end

    $display("lockstep sch_chan_refresh: %0d cycles, %0d resets, %0d phase ends, %0d REFpb, gates closed %0.1f%%, no difference",
             cycles, resets, phase_ends, refreshes, 100.0 * closed_cycles / gate_cycles);
    $finish;
  end

endmodule
