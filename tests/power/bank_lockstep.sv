`include "lockstep.svh"

module bank_lockstep;
  import sch_pkg::*;

  localparam int RESET_ODDS = 3000;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic rst_n;
  logic [T_RCD_BITS-1:0] rcd_hold;
  logic [T_RP_BITS-1:0] rp_hold;
  logic [T_RAS_BITS-1:0] ras_hold;
  logic [T_RC_BITS-1:0] rc_hold;
  logic [T_WR_BITS-1:0] wr_hold;
  logic [T_RTP_BITS-1:0] rtp_hold;
  logic [T_RFCPB_BITS-1:0] rfc_hold;
  logic act;
  logic [ROW_BITS-1:0] act_row;
  logic precharge;
  logic refresh;
  logic read;
  logic write;

  logic released_open, gated_open;
  logic [ROW_BITS-1:0] released_open_row, gated_open_row;
  logic released_column_ready, gated_column_ready;
  logic released_act_ready, gated_act_ready;
  logic released_refresh_ready, gated_refresh_ready;
  logic released_precharge_ready, gated_precharge_ready;

  sch_chan_bank_released released (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
    .rcd_hold(rcd_hold), .rp_hold(rp_hold), .ras_hold(ras_hold), .rc_hold(rc_hold),
    .wr_hold(wr_hold), .rtp_hold(rtp_hold), .rfc_hold(rfc_hold),
    .act(act), .act_row(act_row), .precharge(precharge), .refresh(refresh), .read(read), .write(write),
    .open(released_open), .open_row(released_open_row), .column_ready(released_column_ready),
    .act_ready(released_act_ready), .refresh_ready(released_refresh_ready),
    .precharge_ready(released_precharge_ready)
  );

  sch_chan_bank gated (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
    .rcd_hold(rcd_hold), .rp_hold(rp_hold), .ras_hold(ras_hold), .rc_hold(rc_hold),
    .wr_hold(wr_hold), .rtp_hold(rtp_hold), .rfc_hold(rfc_hold),
    .act(act), .act_row(act_row), .precharge(precharge), .refresh(refresh), .read(read), .write(write),
    .open(gated_open), .open_row(gated_open_row), .column_ready(gated_column_ready),
    .act_ready(gated_act_ready), .refresh_ready(gated_refresh_ready),
    .precharge_ready(gated_precharge_ready)
  );

  int cycles;
  int cycle;
  bit unconstrained;
  int reset_left;
  int resets;
  int startup_left;
  int commands;

  // gate-cycles with the gated form's clock stopped, so that a pass is not one of gates left open
  int gate_cycles;
  int closed_cycles;

  always @(posedge clk) begin
    if (rst_n) begin
      gate_cycles += 4;
      closed_cycles += !gated.u_column_gate.enable + !gated.u_act_gate.enable
                       + !gated.u_refresh_gate.enable + !gated.u_precharge_gate.enable;
    end
  end

  // hold values are tRCD and the others less one, from the device minimum at 880 MHz to the top of
  // the register field; the channel registers them every cycle, so they may change at any time
  task automatic new_holds(input bit all);
    int field = $urandom_range(6);
    if (unconstrained) begin
      if (all || field == 0) rcd_hold = $urandom;
      if (all || field == 1) rp_hold = $urandom;
      if (all || field == 2) ras_hold = $urandom;
      if (all || field == 3) rc_hold = $urandom;
      if (all || field == 4) wr_hold = $urandom;
      if (all || field == 5) rtp_hold = $urandom;
      if (all || field == 6) rfc_hold = $urandom;
    end else begin
      if (all || field == 0) rcd_hold = $urandom_range(62, 15);
      if (all || field == 1) rp_hold = $urandom_range(62, 15);
      if (all || field == 2) ras_hold = $urandom_range(126, 28);
      if (all || field == 3) rc_hold = $urandom_range(126, 43);
      if (all || field == 4) wr_hold = $urandom_range(62, 17);
      if (all || field == 5) rtp_hold = $urandom_range(14, 3);
      if (all || field == 6) rfc_hold = $urandom_range(126, 52);
    end
  endtask

  // the row picker sends ACT and REFpb only to a closed bank whose wait is over and PRE only to an
  // open one, and a column reaches only an open bank past tRCD. A bank so takes one command a cycle;
  // PREab, which the startup sends 128 cycles after reset, reaches it whatever its state
  task automatic pick_command();
    int choices[$];
    if (startup_left > 0) begin
      startup_left--;
      if (startup_left == 0) precharge = 1'b1;
      return;
    end
    if ($urandom_range(99) >= 60) return;
    if (!released_open && released_act_ready) choices.push_back(0);
    if (!released_open && released_refresh_ready) choices.push_back(1);
    if (released_open && released_precharge_ready) choices.push_back(2);
    if (released_open && released_column_ready) begin
      choices.push_back(3);
      choices.push_back(3);
      choices.push_back(4);
    end
    if (choices.size() == 0) return;
    case (choices[$urandom_range(choices.size() - 1)])
      0: act = 1'b1;
      1: refresh = 1'b1;
      2: precharge = 1'b1;
      3: read = 1'b1;
      4: write = 1'b1;
    endcase
  endtask

  task automatic compare();
    if (!unconstrained) begin
      `LOCKSTEP_SAME("column_wait", released.column_wait, gated.column_wait)
      `LOCKSTEP_SAME("act_wait", released.act_wait, gated.act_wait)
      `LOCKSTEP_SAME("refresh_wait", released.refresh_wait, gated.refresh_wait)
      `LOCKSTEP_SAME("precharge_wait", released.precharge_wait, gated.precharge_wait)
      `LOCKSTEP_SAME("precharge_zero", released.precharge_zero, gated.precharge_zero)
    end
    `LOCKSTEP_SAME("open", released_open, gated_open)
    `LOCKSTEP_SAME("open_row", released_open_row, gated_open_row)
    `LOCKSTEP_SAME("column_ready", released_column_ready, gated_column_ready)
    `LOCKSTEP_SAME("act_ready", released_act_ready, gated_act_ready)
    `LOCKSTEP_SAME("refresh_ready", released_refresh_ready, gated_refresh_ready)
    `LOCKSTEP_SAME("precharge_ready", released_precharge_ready, gated_precharge_ready)
  endtask

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 50000;
    unconstrained = $test$plusargs("unconstrained");
    reset_left = 8;
    resets = 1;
    new_holds(1'b1);
    {act, precharge, refresh, read, write} = '0;
    act_row = '0;

    for (cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      `LOCKSTEP_RESET
      if (!rst_n) startup_left = STARTUP_CYCLES;
      if ($urandom_range(unconstrained ? 49 : 499) == 0) new_holds(1'b0);
      act_row = $urandom;
      {act, precharge, refresh, read, write} = '0;
      if (unconstrained) begin
        act = ($urandom_range(15) == 0);
        precharge = ($urandom_range(15) == 0);
        refresh = ($urandom_range(15) == 0);
        read = ($urandom_range(15) == 0);
        write = ($urandom_range(15) == 0);
      end else begin
        #1;
        if (rst_n) pick_command();
      end
      if (act | precharge | refresh | read | write) commands++;
      #1;
      compare();
    end

    $display("lockstep sch_chan_bank: %0d cycles, %0d resets, %0d commands, gates closed %0.1f%%, no difference",
             cycles, resets, commands, 100.0 * closed_cycles / gate_cycles);
    $finish;
  end

endmodule
