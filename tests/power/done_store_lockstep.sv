`include "lockstep.svh"

module done_store_lockstep;
  import sch_pkg::*;

  localparam int RESET_ODDS = 3000;
  localparam int IDS = 2 ** SOURCE_BITS;
  localparam int GROUP_SIZE = 32;
  localparam int GROUPS = IDS / GROUP_SIZE;
  // the quickest way back for a completed ID is through the free map, a new request and a channel
  localparam int REUSE_CYCLES = 16;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic rst_n;
  logic [CHANNELS-1:0] done_valid;
  logic [CHANNELS-1:0][SOURCE_BITS-1:0] done_source;
  logic pick_taken;

  logic released_pick_valid, gated_pick_valid;
  logic [SOURCE_BITS-1:0] released_pick_source, gated_pick_source;

  sch_ing_done_store_released released (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
    .done_valid(done_valid), .done_source(done_source), .pick_taken(pick_taken),
    .pick_valid(released_pick_valid), .pick_source(released_pick_source)
  );

  sch_ing_done_store gated (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
    .done_valid(done_valid), .done_source(done_source), .pick_taken(pick_taken),
    .pick_valid(gated_pick_valid), .pick_source(gated_pick_source)
  );

  int cycles;
  int cycle;
  bit unconstrained;
  int reset_left;
  int resets;
  int dones;
  int takes;
  int most_waiting;

  // traffic phases: done rate per channel and take rate in percent, and the groups that the IDs
  // come from (all of them, or a window of one to three)
  int phase_left;
  int done_percent;
  int take_percent;
  int first_group;
  int last_group;

  // an ID is outstanding from its done event until its completion is taken, and free again
  // REUSE_CYCLES later
  bit outstanding [IDS];
  int free_from [IDS];
  int waiting;

  // gate-cycles with the gated form's clock stopped, so that a pass is not one of gates left open
  int gate_cycles;
  int closed_cycles;

  for (genvar group = 0; group < GROUPS; group++) begin : g_closed
    always @(posedge clk) begin
      if (rst_n) begin
        gate_cycles++;
        closed_cycles += !gated.g_group[group].u_group_gate.enable;
      end
    end
  end

  task automatic new_phase();
    int percents[4] = '{2, 10, 30, 70};
    int takes_percent[5] = '{0, 0, 30, 50, 100};
    phase_left = $urandom_range(3000, 200);
    done_percent = percents[$urandom_range(3)];
    take_percent = takes_percent[$urandom_range(4)];
    if ($urandom_range(1)) begin
      first_group = 0;
      last_group = GROUPS - 1;
    end else begin
      first_group = $urandom_range(GROUPS - 1);
      last_group = first_group + $urandom_range(2);
      if (last_group > GROUPS - 1) last_group = GROUPS - 1;
    end
  endtask

  // each source is outstanding at most once, so the channels never report one ID together or an ID
  // that still waits in the store; done_source without done_valid is whatever the channel holds
  task automatic pick_dones();
    for (int c = 0; c < CHANNELS; c++) begin
      done_source[c] = $urandom;
      if ($urandom_range(99) < done_percent) begin
        for (int attempt = 0; attempt < 8; attempt++) begin
          int id = $urandom_range((last_group + 1) * GROUP_SIZE - 1, first_group * GROUP_SIZE);
          if (!outstanding[id] && free_from[id] <= cycle) begin
            done_valid[c] = 1'b1;
            done_source[c] = SOURCE_BITS'(id);
            outstanding[id] = 1'b1;
            waiting++;
            break;
          end
        end
      end
    end
  endtask

  task automatic compare();
    if (!unconstrained) begin
      `LOCKSTEP_SAME("done_bits", released.done_bits, gated.done_bits)
    end
    `LOCKSTEP_SAME("pick_valid", released_pick_valid, gated_pick_valid)
    `LOCKSTEP_SAME("pick_source", released_pick_source, gated_pick_source)
  endtask

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 50000;
    unconstrained = $test$plusargs("unconstrained");
    reset_left = 8;
    resets = 1;
    new_phase();
    done_valid = '0;
    done_source = '0;
    pick_taken = 1'b0;

    for (cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      `LOCKSTEP_RESET
      if (phase_left == 0) new_phase();
      phase_left--;
      done_valid = '0;
      pick_taken = 1'b0;
      if (unconstrained) begin
        for (int c = 0; c < CHANNELS; c++) done_valid[c] = ($urandom_range(7) == 0);
        done_source = {$urandom, $urandom};
        pick_taken = $urandom;
      end else if (!rst_n) begin
        outstanding = '{default: 1'b0};
        free_from = '{default: 0};
        waiting = 0;
      end else begin
        pick_dones();
        // read_fire takes the pick only while it is valid
        if (released_pick_valid && $urandom_range(99) < take_percent) begin
          pick_taken = 1'b1;
          outstanding[released_pick_source] = 1'b0;
          free_from[released_pick_source] = cycle + REUSE_CYCLES;
          waiting--;
        end
      end
      dones += $countones(done_valid);
      takes += pick_taken;
      if (waiting > most_waiting) most_waiting = waiting;
      #1;
      compare();
    end

    if (unconstrained) begin
      $display("lockstep sch_ing_done_store: %0d cycles, %0d resets, %0d done events, %0d taken, gates closed %0.1f%%, no difference",
               cycles, resets, dones, takes, 100.0 * closed_cycles / gate_cycles);
    end else begin
      $display("lockstep sch_ing_done_store: %0d cycles, %0d resets, %0d done events, %0d taken, up to %0d waiting, gates closed %0.1f%%, no difference",
               cycles, resets, dones, takes, most_waiting, 100.0 * closed_cycles / gate_cycles);
    end
    $finish;
  end

endmodule
