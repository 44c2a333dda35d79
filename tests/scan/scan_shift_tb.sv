module scan_shift_tb;
  import scan_setup::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real QUARTER_NS = 2.5;
  localparam int EXTRA_CYCLES = 200;

  logic clk = 0;
  logic cfg_clk = 0;
  logic scan_en = 1;
  logic [SCAN_WIDTH-1:0] scan_in = '0;
  logic [SCAN_WIDTH-1:0] scan_out;

  scan_dut dut (.*);

  function automatic int longest();
    int length = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (CHAIN_LENGTH[chain] > length) length = CHAIN_LENGTH[chain];
    end
    return length;
  endfunction

  localparam int CYCLES = longest() + EXTRA_CYCLES;

  bit sent [CHAIN_COUNT][CYCLES];
  logic seen [CHAIN_COUNT][CYCLES];

  // each chain gets a pattern of its own from a 31-bit LFSR
  initial begin
    bit [30:0] state [CHAIN_COUNT];
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      state[chain] = 31'h1234567 + 31'(chain) * 31'h9e3779;
    end

    // bits go in while both clocks are low and come out just before the next rising edge; both clocks
    // pulse once a cycle, so the chains of either clock move one place per cycle
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        state[chain] = {state[chain][29:0], state[chain][30] ^ state[chain][27]};
        sent[chain][cycle] = state[chain][0];
        scan_in[CHAIN_INDEX[chain]] = sent[chain][cycle];
      end
      #(QUARTER_NS);
      clk = 1;
      cfg_clk = 1;
      #(2 * QUARTER_NS);
      clk = 0;
      cfg_clk = 0;
      #(QUARTER_NS);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        seen[chain][cycle] = scan_out[CHAIN_INDEX[chain]];
      end
    end
    report();
    $finish;
  end

  // the bit sent in cycle n must be seen at the end of cycle n + length - 1, and nothing known earlier
  function automatic bit arrives_after(int chain, int length, bit inverted, output int first_bad);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if (cycle < length - 1) begin
        if (!$isunknown(seen[chain][cycle])) begin
          first_bad = cycle;
          return 0;
        end
      end else if (seen[chain][cycle] !== (sent[chain][cycle - length + 1] ^ inverted)) begin
        first_bad = cycle;
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic void report();
    int failures = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      int index = CHAIN_INDEX[chain];
      int length = CHAIN_LENGTH[chain];
      int first_bad;
      int unused;
      int found = -1;
      if (arrives_after(chain, length, length % 2, first_bad)) begin
        $display("scan_shift: chain %0d passes, %0d flops", index, length);
        continue;
      end
      if (arrives_after(chain, length, !(length % 2), unused)) begin
        $display("scan_shift: chain %0d passes, %0d flops, with an odd number of inverters between them",
                 index, length);
        continue;
      end
      failures++;
      for (int delay = 1; delay < CYCLES && found < 0; delay++) begin
        for (int inverted = 0; inverted < 2 && found < 0; inverted++) begin
          bit agrees = 1;
          for (int cycle = delay - 1; cycle < CYCLES && agrees; cycle++) begin
            agrees = seen[chain][cycle] === (sent[chain][cycle - delay + 1] ^ inverted[0]);
          end
          if (agrees) found = delay;
        end
      end
      if (found >= 0) begin
        $display("scan_shift: chain %0d FAILS, the pattern comes out after %0d cycles instead of %0d",
                 index, found, length);
      end else begin
        $display("scan_shift: chain %0d FAILS, scan_out[%0d] is %b at the end of cycle %0d, where %0s was due",
                 index, index, seen[chain][first_bad], first_bad + 1,
                 first_bad < length - 1 ? "x" : "the pattern");
      end
    end
    if (failures > 0) begin
      $error("scan_shift: FAIL, %0d of %0d chains", failures, CHAIN_COUNT);
    end else begin
      $display("scan_shift: PASS, %0d chains over %0d cycles", CHAIN_COUNT, CYCLES);
    end
  endfunction

endmodule
