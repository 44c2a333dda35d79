`include "lockstep.svh"

module queue_lockstep;
  import sch_pkg::*;

  localparam int RESET_ODDS = 3000;
  localparam int DEPTH = QUEUE_DEPTH;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic rst_n;
  logic in_valid;
  logic in_write;
  logic [BANK_BITS-1:0] in_bank;
  logic [ROW_BITS-1:0] in_row;
  logic [LINE_BITS-1:0] in_line;
  logic [BANKS-1:0] bank_open;
  logic [BANKS-1:0][ROW_BITS-1:0] bank_open_row;
  logic [BANKS-1:0] bank_column_ready;
  logic [BANKS-1:0] forced;
  logic [BANKS-1:0] forcing;
  logic [BANK_GROUPS-1:0] read_ready;
  logic [BANK_GROUPS-1:0] write_ready;
  logic write_phase;
  logic row_valid;
  logic [1:0] row_cmd;
  logic [BANK_BITS-1:0] row_bank;
  logic [ROW_BITS-1:0] row_addr;
  logic [BANKS-1:0] act_eligible;
  logic [BANKS-1:0] act_allowed;

  logic [SLOT_BITS-1:0] released_in_slot, gated_in_slot;
  logic released_act_waiting, gated_act_waiting;
  logic released_act_request, gated_act_request;
  logic [BANK_BITS-1:0] released_act_bank, gated_act_bank;
  logic [ROW_BITS-1:0] released_act_row, gated_act_row;
  logic [BANKS-1:0] released_owned, gated_owned;
  logic [BANKS-1:0] released_queued, gated_queued;
  logic [BANKS-1:0] released_current_hit, gated_current_hit;
  logic [BANKS-1:0] released_current_miss, gated_current_miss;
  logic [BANKS-1:0] released_starved, gated_starved;
  logic released_read_waiting, gated_read_waiting;
  logic released_write_waiting, gated_write_waiting;
  logic released_oldest_done, gated_oldest_done;
  logic released_pick_valid, gated_pick_valid;
  logic released_pick_write, gated_pick_write;
  logic [BANK_GROUPS-1:0] released_pick_in_group, gated_pick_in_group;
  logic released_col_valid, gated_col_valid;
  logic released_col_write, gated_col_write;
  logic [BANK_BITS-1:0] released_col_bank, gated_col_bank;
  logic [LINE_BITS-1:0] released_col_line, gated_col_line;
  logic [BEAT_BITS-1:0] released_col_beat, gated_col_beat;
  logic [SLOT_BITS-1:0] released_col_slot, gated_col_slot;
  logic released_perf_rd, gated_perf_rd;
  logic released_perf_wr, gated_perf_wr;
  logic released_slot_free, gated_slot_free;

  sch_chan_queue_released released (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
    .in_valid(in_valid), .in_write(in_write), .in_bank(in_bank), .in_row(in_row), .in_line(in_line),
    .in_slot(released_in_slot),
    .bank_open(bank_open), .bank_open_row(bank_open_row), .bank_column_ready(bank_column_ready),
    .forced(forced), .forcing(forcing),
    .read_ready(read_ready), .write_ready(write_ready), .write_phase(write_phase),
    .row_valid(row_valid), .row_cmd(row_cmd), .row_bank(row_bank), .row_addr(row_addr),
    .act_eligible(act_eligible), .act_allowed(act_allowed),
    .act_waiting(released_act_waiting), .act_request(released_act_request),
    .act_bank(released_act_bank), .act_row(released_act_row),
    .owned(released_owned), .queued(released_queued), .current_hit(released_current_hit),
    .current_miss(released_current_miss), .starved(released_starved),
    .read_waiting(released_read_waiting), .write_waiting(released_write_waiting),
    .oldest_done(released_oldest_done),
    .pick_valid(released_pick_valid), .pick_write(released_pick_write), .pick_in_group(released_pick_in_group),
    .col_valid(released_col_valid), .col_write(released_col_write), .col_bank(released_col_bank),
    .col_line(released_col_line), .col_beat(released_col_beat), .col_slot(released_col_slot),
    .perf_rd(released_perf_rd), .perf_wr(released_perf_wr), .slot_free(released_slot_free)
  );

  sch_chan_queue gated (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
    .in_valid(in_valid), .in_write(in_write), .in_bank(in_bank), .in_row(in_row), .in_line(in_line),
    .in_slot(gated_in_slot),
    .bank_open(bank_open), .bank_open_row(bank_open_row), .bank_column_ready(bank_column_ready),
    .forced(forced), .forcing(forcing),
    .read_ready(read_ready), .write_ready(write_ready), .write_phase(write_phase),
    .row_valid(row_valid), .row_cmd(row_cmd), .row_bank(row_bank), .row_addr(row_addr),
    .act_eligible(act_eligible), .act_allowed(act_allowed),
    .act_waiting(gated_act_waiting), .act_request(gated_act_request),
    .act_bank(gated_act_bank), .act_row(gated_act_row),
    .owned(gated_owned), .queued(gated_queued), .current_hit(gated_current_hit),
    .current_miss(gated_current_miss), .starved(gated_starved),
    .read_waiting(gated_read_waiting), .write_waiting(gated_write_waiting),
    .oldest_done(gated_oldest_done),
    .pick_valid(gated_pick_valid), .pick_write(gated_pick_write), .pick_in_group(gated_pick_in_group),
    .col_valid(gated_col_valid), .col_write(gated_col_write), .col_bank(gated_col_bank),
    .col_line(gated_col_line), .col_beat(gated_col_beat), .col_slot(gated_col_slot),
    .perf_rd(gated_perf_rd), .perf_wr(gated_perf_wr), .slot_free(gated_slot_free)
  );

  int cycles;
  int cycle;
  bit unconstrained;
  int reset_left;
  int resets;
  int allocated;
  int behind;
  int retirements;
  int released_rows;
  int most_used;

  // entry_dep has no reset in either form, so a row is compared only from the cycle after its
  // first allocation. Until then both rows hold X, and X in the gated row's enable can clock it
  // where the released row is not
  bit [DEPTH-1:0] written;

  // traffic phases: enqueue rate, share of writes, and the banks, rows and lines that requests
  // go to, narrow enough that many requests wait behind an older one to the same line
  int phase_left;
  int in_percent;
  int write_percent;
  int first_bank;
  int bank_span;
  int row_span;
  int line_span;
  int batch_left;

  // channel state around the queue: bank rows with their tRCD wait, refresh pressure and the
  // ingress credits, one for each queue entry, which slot_free returns
  logic [BANKS-1:0] open_state;
  logic [BANKS-1:0][ROW_BITS-1:0] row_state;
  int rcd_left [BANKS];
  logic [BANKS-1:0] forced_state;
  logic [BANKS-1:0] forced_soon;
  int credits;

  // gate-cycles with the gated form's clock stopped, so that a pass is not one of gates left open
  int gate_cycles;
  int closed_cycles;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_closed
    always @(posedge clk) begin
      if (rst_n) begin
        gate_cycles++;
        closed_cycles += (gated.g_entry[entry].u_row_dep_gate.enable === 1'b0);
      end
    end
  end

  task automatic new_phase();
    int percents[4] = '{5, 20, 40, 70};
    int writes_percent[4] = '{0, 30, 50, 100};
    int spans[4] = '{1, 2, 4, 16};
    phase_left = $urandom_range(3000, 200);
    in_percent = percents[$urandom_range(3)];
    write_percent = writes_percent[$urandom_range(3)];
    bank_span = spans[$urandom_range(3)];
    first_bank = $urandom_range(BANKS - bank_span);
    row_span = spans[$urandom_range(2)];
    line_span = spans[$urandom_range(3)];
  endtask

  task automatic clear_channel();
    open_state = '0;
    row_state = '0;
    rcd_left = '{default: 0};
    forced_state = '0;
    forced_soon = '0;
    credits = DEPTH;
    batch_left = 0;
  endtask

  // the batcher turns the direction when its batch ends or nothing in it waits while the other
  // direction does
  task automatic drive_channel();
    bank_open = open_state;
    bank_open_row = row_state;
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_column_ready[bank] = open_state[bank] && rcd_left[bank] == 0;
    end
    forced = forced_state;
    forcing = forced_state | forced_soon;
    read_ready = $urandom;
    write_ready = $urandom;
    act_eligible = ~open_state & ~forced_state & BANKS'($urandom | $urandom);
    act_allowed = act_eligible & BANKS'($urandom | $urandom);
    if (batch_left > 0) batch_left--;
    if (batch_left == 0 || (write_phase ? !released_write_waiting && released_read_waiting
                                        : !released_read_waiting && released_write_waiting)) begin
      write_phase = !write_phase;
      batch_left = $urandom_range(200, 8);
    end
  endtask

  // a request takes a credit, and its line comes from the phase's window
  task automatic pick_request();
    in_write = ($urandom_range(99) < write_percent);
    in_bank = BANK_BITS'(first_bank + $urandom_range(bank_span - 1));
    in_row = ROW_BITS'($urandom_range(row_span - 1) * 1031);
    in_line = LINE_BITS'($urandom_range(line_span - 1));
    in_valid = credits > 0 && $urandom_range(99) < in_percent;
  endtask

  // the row picker puts a forced bank first, refreshing it when closed and precharging it when
  // open and not owned. Otherwise it opens the queue's registered choice or closes an open bank
  // whose row is in the way, and rarely a PREab or a PRE of any bank without an owner
  task automatic pick_row_command();
    logic [BANKS-1:0] free_open;
    logic [BANKS-1:0] in_way;
    int choices[$];
    free_open = open_state & ~released_owned;
    in_way = free_open & ((released_current_miss & ~released_current_hit) | released_starved);
    if ($urandom_range(99) >= 60) return;
    if (|(forced_state & ~open_state)) choices.push_back(0);
    if (|(forced_state & free_open)) choices.push_back(1);
    if (released_act_request) choices.push_back(2);
    if (|in_way) choices.push_back(3);
    if (released_owned == '0 && $urandom_range(199) == 0) choices.push_back(4);
    if (|free_open && $urandom_range(49) == 0) choices.push_back(5);
    if (choices.size() == 0) return;
    row_valid = 1'b1;
    case (choices[$urandom_range(choices.size() - 1)])
      0: begin row_cmd = ROW_REFPB; row_bank = any_bank(forced_state & ~open_state); end
      1: begin row_cmd = ROW_PRE; row_bank = any_bank(forced_state & free_open); end
      2: begin row_cmd = ROW_ACT; row_bank = released_act_bank; row_addr = released_act_row; end
      3: begin row_cmd = ROW_PRE; row_bank = any_bank(in_way); end
      4: row_cmd = ROW_PREAB;
      5: begin row_cmd = ROW_PRE; row_bank = any_bank(free_open); end
    endcase
  endtask

  function automatic logic [BANK_BITS-1:0] any_bank(input logic [BANKS-1:0] banks);
    int found[$];
    for (int bank = 0; bank < BANKS; bank++) if (banks[bank]) found.push_back(bank);
    return BANK_BITS'(found[$urandom_range(found.size() - 1)]);
  endfunction

  function automatic logic [BANK_BITS-1:0] few_banks();
    return ($urandom_range(3) == 0) ? BANK_BITS'($urandom) : BANK_BITS'($urandom_range(3));
  endfunction

  function automatic logic [ROW_BITS-1:0] few_rows();
    return ($urandom_range(7) == 0) ? ROW_BITS'($urandom) : ROW_BITS'($urandom_range(1));
  endfunction

  // the row command and the credits take effect at the clock edge
  task automatic step_channel();
    for (int bank = 0; bank < BANKS; bank++) if (rcd_left[bank] > 0) rcd_left[bank]--;
    if (row_valid) begin
      case (row_cmd)
        ROW_ACT: begin
          open_state[row_bank] = 1'b1;
          row_state[row_bank] = row_addr;
          rcd_left[row_bank] = $urandom_range(6, 1);
        end
        ROW_PRE: open_state[row_bank] = 1'b0;
        ROW_PREAB: open_state = '0;
        ROW_REFPB: forced_state[row_bank] = 1'b0;
      endcase
    end
    forced_state |= forced_soon;
    forced_soon = '0;
    if ($urandom_range(299) == 0) forced_soon[$urandom_range(BANKS - 1)] = 1'b1;
    if (rst_n) credits = credits + int'(released_slot_free) - int'(in_valid);
  endtask

  task automatic compare();
    `LOCKSTEP_SAME("in_slot", released_in_slot, gated_in_slot)
    `LOCKSTEP_SAME("act_waiting", released_act_waiting, gated_act_waiting)
    `LOCKSTEP_SAME("act_request", released_act_request, gated_act_request)
    `LOCKSTEP_SAME("act_bank", released_act_bank, gated_act_bank)
    `LOCKSTEP_SAME("act_row", released_act_row, gated_act_row)
    `LOCKSTEP_SAME("owned", released_owned, gated_owned)
    `LOCKSTEP_SAME("queued", released_queued, gated_queued)
    `LOCKSTEP_SAME("current_hit", released_current_hit, gated_current_hit)
    `LOCKSTEP_SAME("current_miss", released_current_miss, gated_current_miss)
    `LOCKSTEP_SAME("starved", released_starved, gated_starved)
    `LOCKSTEP_SAME("read_waiting", released_read_waiting, gated_read_waiting)
    `LOCKSTEP_SAME("write_waiting", released_write_waiting, gated_write_waiting)
    `LOCKSTEP_SAME("oldest_done", released_oldest_done, gated_oldest_done)
    `LOCKSTEP_SAME("pick_valid", released_pick_valid, gated_pick_valid)
    `LOCKSTEP_SAME("pick_write", released_pick_write, gated_pick_write)
    `LOCKSTEP_SAME("pick_in_group", released_pick_in_group, gated_pick_in_group)
    `LOCKSTEP_SAME("col_valid", released_col_valid, gated_col_valid)
    `LOCKSTEP_SAME("col_write", released_col_write, gated_col_write)
    `LOCKSTEP_SAME("col_bank", released_col_bank, gated_col_bank)
    `LOCKSTEP_SAME("col_line", released_col_line, gated_col_line)
    `LOCKSTEP_SAME("col_beat", released_col_beat, gated_col_beat)
    `LOCKSTEP_SAME("col_slot", released_col_slot, gated_col_slot)
    `LOCKSTEP_SAME("perf_rd", released_perf_rd, gated_perf_rd)
    `LOCKSTEP_SAME("perf_wr", released_perf_wr, gated_perf_wr)
    `LOCKSTEP_SAME("slot_free", released_slot_free, gated_slot_free)
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (written[entry]) begin
        `LOCKSTEP_SAME($sformatf("entry_dep[%0d]", entry), released.entry_dep[entry], gated.entry_dep[entry])
        `LOCKSTEP_SAME($sformatf("entry_free[%0d]", entry), released.entry_free[entry], gated.entry_free[entry])
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 50000;
    unconstrained = $test$plusargs("unconstrained");
    reset_left = 8;
    resets = 1;
    written = '0;
    new_phase();
    clear_channel();
    {in_valid, in_write, in_bank, in_row, in_line} = '0;
    {bank_open, bank_open_row, bank_column_ready, forced, forcing} = '0;
    {read_ready, write_ready, write_phase} = '0;
    {row_valid, row_cmd, row_bank, row_addr} = '0;
    {act_eligible, act_allowed} = '0;

    for (cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      `LOCKSTEP_RESET
      if (phase_left == 0) new_phase();
      phase_left--;
      row_valid = 1'b0;
      row_cmd = $urandom;
      row_bank = $urandom;
      row_addr = $urandom;
      if (unconstrained) begin
        // banks and rows from a few values most of the time or from the queue's ACT choice, and
        // rare enqueues and refresh pressure, so that requests still hit, wait behind one another
        // and retire
        in_valid = ($urandom_range(3) == 0);
        in_write = $urandom;
        in_bank = few_banks();
        in_row = few_rows();
        in_line = $urandom_range(1) ? LINE_BITS'($urandom_range(1)) : LINE_BITS'($urandom);
        bank_open = $urandom | $urandom;
        for (int bank = 0; bank < BANKS; bank++) bank_open_row[bank] = few_rows();
        bank_column_ready = $urandom;
        forced = ($urandom_range(31) == 0) ? BANKS'($urandom) : '0;
        forcing = ($urandom_range(31) == 0) ? BANKS'($urandom) : '0;
        read_ready = $urandom;
        write_ready = $urandom;
        write_phase = $urandom;
        row_valid = ($urandom_range(3) == 0);
        if ($urandom_range(7) != 0) row_cmd = ROW_ACT;
        row_bank = few_banks();
        row_addr = few_rows();
        if ($urandom_range(1)) {row_bank, row_addr} = {released_act_bank, released_act_row};
        act_eligible = $urandom;
        act_allowed = $urandom;
      end else if (!rst_n) begin
        clear_channel();
        drive_channel();
        in_valid = 1'b0;
      end else begin
        drive_channel();
        pick_request();
        #1;
        pick_row_command();
      end
      #1;
      compare();

      if (rst_n && in_valid && |released.allocate) begin
        allocated++;
        behind += !released.in_free;
      end
      if (rst_n) retirements += released_slot_free;
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (written[entry] && |(released.entry_dep[entry] & released.retired)) released_rows++;
        if (released.allocate[entry] === 1'b1) written[entry] = 1'b1;
      end
      if (!unconstrained) begin
        if (DEPTH - credits > most_used) most_used = DEPTH - credits;
        step_channel();
      end
    end

    if (unconstrained) begin
      $display("lockstep sch_chan_queue: %0d cycles, %0d resets, %0d allocated, %0d behind an older request, %0d retired, %0d rows released by a retire, gates closed %0.1f%%, no difference",
               cycles, resets, allocated, behind, retirements, released_rows, 100.0 * closed_cycles / gate_cycles);
    end else begin
      $display("lockstep sch_chan_queue: %0d cycles, %0d resets, %0d allocated, %0d behind an older request, %0d retired, %0d rows released by a retire, up to %0d in use, gates closed %0.1f%%, no difference",
               cycles, resets, allocated, behind, retirements, released_rows, most_used, 100.0 * closed_cycles / gate_cycles);
    end
    $finish;
  end

endmodule
