`include "lockstep.svh"

module free_map_lockstep #(
  parameter int ENTRIES = 256,
  parameter int FREE_PORTS = 1
);

  localparam int RESET_ODDS = 3000;
  localparam int INDEX_BITS = $clog2(ENTRIES);
  localparam int COUNT_BITS = $clog2(ENTRIES + 1);

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic rst_n;
  logic take;
  logic [FREE_PORTS-1:0] free_valid;
  logic [FREE_PORTS-1:0][INDEX_BITS-1:0] free_index;

  logic released_available, gated_available;
  logic [INDEX_BITS-1:0] released_candidate, gated_candidate;
  logic [COUNT_BITS-1:0] released_free_count, gated_free_count;

  sch_ing_free_map_released #(.ENTRIES(ENTRIES), .FREE_PORTS(FREE_PORTS)) released (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
    .take(take), .free_valid(free_valid), .free_index(free_index),
    .available(released_available), .candidate(released_candidate), .free_count(released_free_count)
  );

  sch_ing_free_map #(.ENTRIES(ENTRIES), .FREE_PORTS(FREE_PORTS)) gated (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
    .take(take), .free_valid(free_valid), .free_index(free_index),
    .available(gated_available), .candidate(gated_candidate), .free_count(gated_free_count)
  );

  int cycles;
  int cycle;
  bit unconstrained;
  int reset_left;
  int resets;
  int taken;
  int freed;
  int most_used;
  int full_cycles;

  // filling and draining phases, so that the lowest free entry sweeps every group
  int phase_left;
  int take_percent;
  int free_percent;

  // entries taken and not yet released
  int used [$];

  // gate-cycles with the gated form's clock stopped, so that a pass is not one of gates left open
  int gate_cycles;
  int closed_cycles;

  for (genvar group = 0; group < ENTRIES / 32; group++) begin : g_closed
    always @(posedge clk) begin
      if (rst_n) begin
        gate_cycles++;
        closed_cycles += !gated.g_group[group].u_group_gate.enable;
      end
    end
  end

  task automatic new_phase();
    int takes_percent[4] = '{5, 30, 60, 95};
    int frees_percent[4] = '{2, 10, 30, 60};
    phase_left = $urandom_range(3000, 100);
    take_percent = takes_percent[$urandom_range(3)];
    free_percent = frees_percent[$urandom_range(3)];
  endtask

  // a release names an entry in use, one that was taken in an earlier cycle and not yet released,
  // and two ports never name one entry; free_index without free_valid is whatever the port holds
  task automatic pick_releases();
    for (int port = 0; port < FREE_PORTS; port++) begin
      free_index[port] = $urandom;
      if (used.size() > 0 && $urandom_range(99) < free_percent) begin
        int slot = $urandom_range(used.size() - 1);
        free_valid[port] = 1'b1;
        free_index[port] = INDEX_BITS'(used[slot]);
        used[slot] = used[used.size() - 1];
        void'(used.pop_back());
      end
    end
  endtask

  task automatic compare();
    if (!unconstrained) begin
      `LOCKSTEP_SAME("free_bits", released.free_bits, gated.free_bits)
    end
    `LOCKSTEP_SAME("available", released_available, gated_available)
    `LOCKSTEP_SAME("candidate", released_candidate, gated_candidate)
    `LOCKSTEP_SAME("free_count", released_free_count, gated_free_count)
  endtask

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 50000;
    unconstrained = $test$plusargs("unconstrained");
    reset_left = 8;
    resets = 1;
    new_phase();
    take = 1'b0;
    free_valid = '0;
    free_index = '0;

    for (cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      `LOCKSTEP_RESET
      if (phase_left == 0) new_phase();
      phase_left--;
      take = 1'b0;
      free_valid = '0;
      if (unconstrained) begin
        take = $urandom;
        free_valid = $urandom;
        for (int port = 0; port < FREE_PORTS; port++) free_index[port] = $urandom;
      end else if (!rst_n) begin
        used.delete();
      end else begin
        pick_releases();
        // an ID or a slot is allocated only while one is available
        if (released_available && $urandom_range(99) < take_percent) begin
          take = 1'b1;
          used.push_back(released_candidate);
        end
      end
      taken += take;
      freed += $countones(free_valid);
      if (used.size() > most_used) most_used = used.size();
      if (used.size() == ENTRIES) full_cycles++;
      #1;
      compare();
    end

    if (unconstrained) begin
      $display("lockstep sch_ing_free_map ENTRIES %0d FREE_PORTS %0d: %0d cycles, %0d resets, %0d taken, %0d released, gates closed %0.1f%%, no difference",
               ENTRIES, FREE_PORTS, cycles, resets, taken, freed, 100.0 * closed_cycles / gate_cycles);
    end else begin
      $display("lockstep sch_ing_free_map ENTRIES %0d FREE_PORTS %0d: %0d cycles, %0d resets, %0d taken, %0d released, up to %0d in use, %0d cycles full, gates closed %0.1f%%, no difference",
               ENTRIES, FREE_PORTS, cycles, resets, taken, freed, most_used, full_cycles, 100.0 * closed_cycles / gate_cycles);
    end
    $finish;
  end

endmodule

// the ID banks of sch_ing_table and the write-buffer slots of sch_ing_slots
module free_map_table_lockstep;
  free_map_lockstep #(.ENTRIES(256), .FREE_PORTS(1)) bench ();
endmodule

module free_map_slots_lockstep;
  free_map_lockstep #(.ENTRIES(128), .FREE_PORTS(4)) bench ();
endmodule
