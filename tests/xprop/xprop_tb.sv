module xprop_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real HALF_NS = 0.588;
  localparam int UNKNOWN_CYCLES = 3;
  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 120;
  localparam int TRAFFIC_CYCLES = 300;
  localparam int DRAIN_CYCLES = 80;
  localparam int REQUEST_COUNT = 40;
  localparam int HANDSHAKE_LIMIT = 64;

  logic clk = 0;
  logic cfg_clk = 0;
  logic rst_n = 'x;
  logic cfg_rst_n = 'x;

  logic req_credit;
  logic req_valid = 'x;
  logic [39:0] req_addr = 'x;
  logic [11:0] req_tag = 'x;
  logic req_write = 'x;

  logic wba_valid;
  logic [11:0] wba_tag;
  logic [6:0] wba_wbuf;
  logic cpl_valid;
  logic cpl_ready = 'x;
  logic [11:0] cpl_tag;
  logic cpl_write;
  logic [6:0] cpl_wbuf;
  logic [1:0] cpl_channel;

  logic dfi0_row_valid, dfi1_row_valid, dfi2_row_valid, dfi3_row_valid;
  logic [1:0] dfi0_row_cmd, dfi1_row_cmd, dfi2_row_cmd, dfi3_row_cmd;
  logic [3:0] dfi0_row_bank, dfi1_row_bank, dfi2_row_bank, dfi3_row_bank;
  logic [13:0] dfi0_row_addr, dfi1_row_addr, dfi2_row_addr, dfi3_row_addr;
  logic dfi0_col_valid, dfi1_col_valid, dfi2_col_valid, dfi3_col_valid;
  logic dfi0_col_write, dfi1_col_write, dfi2_col_write, dfi3_col_write;
  logic [3:0] dfi0_col_bank, dfi1_col_bank, dfi2_col_bank, dfi3_col_bank;
  logic [5:0] dfi0_col_addr, dfi1_col_addr, dfi2_col_addr, dfi3_col_addr;
  logic dfi0_sb_valid, dfi1_sb_valid, dfi2_sb_valid, dfi3_sb_valid;
  logic dfi0_sb_write, dfi1_sb_write, dfi2_sb_write, dfi3_sb_write;
  logic [11:0] dfi0_sb_tag, dfi1_sb_tag, dfi2_sb_tag, dfi3_sb_tag;
  logic [6:0] dfi0_sb_wbuf, dfi1_sb_wbuf, dfi2_sb_wbuf, dfi3_sb_wbuf;
  logic [1:0] dfi0_sb_beat, dfi1_sb_beat, dfi2_sb_beat, dfi3_sb_beat;

  logic axi_awvalid = 'x;
  logic axi_awready;
  logic [11:0] axi_awaddr = 'x;
  logic axi_wvalid = 'x;
  logic axi_wready;
  logic [31:0] axi_wdata = 'x;
  logic [3:0] axi_wstrb = 'x;
  logic axi_bvalid;
  logic axi_bready = 'x;
  logic [1:0] axi_bresp;
  logic axi_arvalid = 'x;
  logic axi_arready;
  logic [11:0] axi_araddr = 'x;
  logic axi_rvalid;
  logic axi_rready = 'x;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;

  logic scan_en = 'x;
  logic [23:0] scan_in = 'x;
  logic [23:0] scan_out;

  sch_top dut (.*);

  // clocks with coinciding rising edges
  initial begin
    forever begin
      #(HALF_NS);
      clk = 1;
      cfg_clk = !cfg_clk;
      #(HALF_NS);
      clk = 0;
    end
  end

  // control outputs, the partition ports included
  localparam int CONTROL_COUNT = 59;

  string control_name [CONTROL_COUNT] = '{
    "req_credit", "wba_valid", "cpl_valid",
    "dfi0_row_valid", "dfi0_col_valid", "dfi0_sb_valid",
    "dfi1_row_valid", "dfi1_col_valid", "dfi1_sb_valid",
    "dfi2_row_valid", "dfi2_col_valid", "dfi2_sb_valid",
    "dfi3_row_valid", "dfi3_col_valid", "dfi3_sb_valid",
    "axi_awready", "axi_wready", "axi_bvalid", "axi_arready", "axi_rvalid",
    "u_ingress.ch0_req_valid", "u_ingress.ch1_req_valid", "u_ingress.ch2_req_valid", "u_ingress.ch3_req_valid",
    "u_ingress.perf_accept", "u_ingress.perf_complete", "u_ingress.perf_latency_valid",
    "u_channel0.slot_free", "u_channel0.done_valid", "u_channel0.wfree_valid",
    "u_channel0.perf_rd", "u_channel0.perf_wr", "u_channel0.perf_act", "u_channel0.perf_pre", "u_channel0.perf_ref",
    "u_channel1.slot_free", "u_channel1.done_valid", "u_channel1.wfree_valid",
    "u_channel1.perf_rd", "u_channel1.perf_wr", "u_channel1.perf_act", "u_channel1.perf_pre", "u_channel1.perf_ref",
    "u_channel2.slot_free", "u_channel2.done_valid", "u_channel2.wfree_valid",
    "u_channel2.perf_rd", "u_channel2.perf_wr", "u_channel2.perf_act", "u_channel2.perf_pre", "u_channel2.perf_ref",
    "u_channel3.slot_free", "u_channel3.done_valid", "u_channel3.wfree_valid",
    "u_channel3.perf_rd", "u_channel3.perf_wr", "u_channel3.perf_act", "u_channel3.perf_pre", "u_channel3.perf_ref"
  };

  logic [CONTROL_COUNT-1:0] control;

  assign control = {
    req_credit, wba_valid, cpl_valid,
    dfi0_row_valid, dfi0_col_valid, dfi0_sb_valid,
    dfi1_row_valid, dfi1_col_valid, dfi1_sb_valid,
    dfi2_row_valid, dfi2_col_valid, dfi2_sb_valid,
    dfi3_row_valid, dfi3_col_valid, dfi3_sb_valid,
    axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid,
    dut.u_ingress.ch0_req_valid, dut.u_ingress.ch1_req_valid, dut.u_ingress.ch2_req_valid, dut.u_ingress.ch3_req_valid,
    dut.u_ingress.perf_accept, dut.u_ingress.perf_complete, dut.u_ingress.perf_latency_valid,
    dut.u_channel0.slot_free, dut.u_channel0.done_valid, dut.u_channel0.wfree_valid,
    dut.u_channel0.perf_rd, dut.u_channel0.perf_wr, dut.u_channel0.perf_act, dut.u_channel0.perf_pre, dut.u_channel0.perf_ref,
    dut.u_channel1.slot_free, dut.u_channel1.done_valid, dut.u_channel1.wfree_valid,
    dut.u_channel1.perf_rd, dut.u_channel1.perf_wr, dut.u_channel1.perf_act, dut.u_channel1.perf_pre, dut.u_channel1.perf_ref,
    dut.u_channel2.slot_free, dut.u_channel2.done_valid, dut.u_channel2.wfree_valid,
    dut.u_channel2.perf_rd, dut.u_channel2.perf_wr, dut.u_channel2.perf_act, dut.u_channel2.perf_pre, dut.u_channel2.perf_ref,
    dut.u_channel3.slot_free, dut.u_channel3.done_valid, dut.u_channel3.wfree_valid,
    dut.u_channel3.perf_rd, dut.u_channel3.perf_wr, dut.u_channel3.perf_act, dut.u_channel3.perf_pre, dut.u_channel3.perf_ref
  };

  // checker
  bit checking = 0;
  longint cycle = 0;
  int unknown_samples = 0;
  int problems = 0;

  int unknown_count [CONTROL_COUNT];

  always @(negedge clk) begin
    if (checking) begin
      cycle++;
      for (int index = 0; index < CONTROL_COUNT; index++) begin
        if ($isunknown(control[CONTROL_COUNT-1-index])) begin
          unknown_samples++;
          if (unknown_count[index]++ == 0) begin
            $display("xprop: %s is %b in cycle %0d after reset release", control_name[index],
                     control[CONTROL_COUNT-1-index], cycle);
          end
        end
      end
    end
  end

  // traffic counts
  int credits = 0;
  int sent = 0;
  int completions = 0;
  int columns = 0;
  int row_commands = 0;
  int register_accesses = 0;

  always @(posedge clk) begin
    if (checking) begin
      if (req_credit === 1'b1) credits++;
      if (cpl_valid === 1'b1 && cpl_ready === 1'b1) completions++;
      columns += (dfi0_col_valid === 1'b1) + (dfi1_col_valid === 1'b1) + (dfi2_col_valid === 1'b1)
                 + (dfi3_col_valid === 1'b1);
      row_commands += (dfi0_row_valid === 1'b1) + (dfi1_row_valid === 1'b1) + (dfi2_row_valid === 1'b1)
                      + (dfi3_row_valid === 1'b1);
    end
  end

  task automatic start_reset();
    rst_n = 0;
    cfg_rst_n = 0;
    req_valid = 0;
    req_addr = '0;
    req_tag = '0;
    req_write = 0;
    cpl_ready = 0;
    axi_awvalid = 0;
    axi_awaddr = '0;
    axi_wvalid = 0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 0;
    axi_arvalid = 0;
    axi_araddr = '0;
    axi_rready = 0;
    scan_en = 0;
    scan_in = '0;
  endtask

  // AXI4-Lite, driven in the low half of cfg_clk, where a ready seen now decides the next edge
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    bit address_taken;
    bit data_taken;
    bit response_taken;
    @(negedge clk iff cfg_clk === 1'b0);
    axi_awvalid = 1;
    axi_awaddr = address;
    axi_wvalid = 1;
    axi_wdata = data;
    axi_wstrb = 4'hf;
    axi_bready = 1;
    repeat (HANDSHAKE_LIMIT) begin
      address_taken = axi_awvalid === 1'b1 && axi_awready === 1'b1;
      data_taken = axi_wvalid === 1'b1 && axi_wready === 1'b1;
      response_taken = axi_bready === 1'b1 && axi_bvalid === 1'b1;
      @(negedge clk iff cfg_clk === 1'b0);
      if (address_taken) axi_awvalid = 0;
      if (data_taken) axi_wvalid = 0;
      if (response_taken) begin
        axi_bready = 0;
        register_accesses++;
        return;
      end
    end
    problems++;
    $display("xprop: the write to 0x%03h got no response in %0d cycles of cfg_clk", address, HANDSHAKE_LIMIT);
    {axi_awvalid, axi_wvalid, axi_bready} = '0;
  endtask

  task automatic axi_read(input logic [11:0] address);
    bit address_taken;
    bit data_taken;
    @(negedge clk iff cfg_clk === 1'b0);
    axi_arvalid = 1;
    axi_araddr = address;
    axi_rready = 1;
    repeat (HANDSHAKE_LIMIT) begin
      address_taken = axi_arvalid === 1'b1 && axi_arready === 1'b1;
      data_taken = axi_rready === 1'b1 && axi_rvalid === 1'b1;
      if (data_taken) $display("xprop: register 0x%03h reads 0x%08h", address, axi_rdata);
      @(negedge clk iff cfg_clk === 1'b0);
      if (address_taken) axi_arvalid = 0;
      if (data_taken) begin
        axi_rready = 0;
        register_accesses++;
        return;
      end
    end
    problems++;
    $display("xprop: the read of 0x%03h got no data in %0d cycles of cfg_clk", address, HANDSHAKE_LIMIT);
    {axi_arvalid, axi_rready} = '0;
  endtask

  // requests, one credit each, about one cycle in four
  task automatic send_requests(input int cycles);
    int available = 0;
    int used = 0;
    repeat (cycles) begin
      @(negedge clk);
      available = credits - used;
      cpl_ready = $urandom_range(3) != 0;
      if (available > 0 && sent < REQUEST_COUNT && $urandom_range(3) == 0) begin
        req_valid = 1;
        req_addr = {$urandom, $urandom} & 40'h7f_ffff_ff80;
        req_tag = 12'(sent);
        req_write = $urandom_range(1);
        sent++;
        used++;
      end else begin
        req_valid = 0;
        req_addr = '0;
        req_write = 0;
      end
    end
    req_valid = 0;
  endtask

  // every input, the resets included, stays unknown for the first cycles
  initial begin
    repeat (UNKNOWN_CYCLES) @(negedge clk);
    start_reset();
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1;
    cfg_rst_n = 1;
    checking = 1;

    repeat (IDLE_CYCLES) @(negedge clk);
    fork
      send_requests(TRAFFIC_CYCLES);
      begin
        axi_read(12'h000);
        axi_write(12'h010, 32'd16);
        axi_read(12'h010);
        axi_read(12'h180);
        axi_read(12'h100);
      end
    join
    cpl_ready = 1;
    repeat (DRAIN_CYCLES) @(negedge clk);

    if (sent == 0) begin
      problems++;
      $display("xprop: no credit was granted, so no request was sent");
    end
    $display("xprop: %0d requests sent, %0d completions, %0d column and %0d row commands, %0d register accesses",
             sent, completions, columns, row_commands, register_accesses);
    for (int index = 0; index < CONTROL_COUNT; index++) begin
      if (unknown_count[index] > 0) begin
        $display("xprop: %s unknown in %0d of %0d cycles", control_name[index], unknown_count[index], cycle);
      end
    end
    $display("xprop: %0d cycles checked from reset release, %0d unknown samples on %0d control outputs",
             cycle, unknown_samples, CONTROL_COUNT);
    if (unknown_samples > 0 || problems > 0) begin
      $error("xprop: FAIL");
    end else begin
      $display("xprop: PASS");
    end
    $finish;
  end

endmodule
