module bank_miter
  import sch_pkg::*;
#(
  parameter bit ACT_RULE = 1'b1,
  parameter bit REFRESH_RULE = 1'b1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [T_RCD_BITS-1:0] rcd_hold,
  input  logic [T_RP_BITS-1:0] rp_hold,
  input  logic [T_RAS_BITS-1:0] ras_hold,
  input  logic [T_RC_BITS-1:0] rc_hold,
  input  logic [T_WR_BITS-1:0] wr_hold,
  input  logic [T_RTP_BITS-1:0] rtp_hold,
  input  logic [T_RFCPB_BITS-1:0] rfc_hold,
  input  logic act,
  input  logic [ROW_BITS-1:0] act_row,
  input  logic precharge,
  input  logic refresh,
  input  logic read,
  input  logic write
);

  typedef struct packed {
    logic open;
    logic [ROW_BITS-1:0] open_row;
    logic column_ready;
    logic act_ready;
    logic refresh_ready;
    logic precharge_ready;
  } bank_outputs_t;

  bank_outputs_t gated, mutant;

  sch_chan_bank_gated u_gated (
    .clk, .rst_n, .scan_en(1'b0),
    .rcd_hold, .rp_hold, .ras_hold, .rc_hold, .wr_hold, .rtp_hold, .rfc_hold,
    .act, .act_row, .precharge, .refresh, .read, .write,
    .open(gated.open), .open_row(gated.open_row), .column_ready(gated.column_ready),
    .act_ready(gated.act_ready), .refresh_ready(gated.refresh_ready),
    .precharge_ready(gated.precharge_ready)
  );

  sch_chan_bank_mutant u_mutant (
    .clk, .rst_n, .scan_en(1'b0),
    .rcd_hold, .rp_hold, .ras_hold, .rc_hold, .wr_hold, .rtp_hold, .rfc_hold,
    .act, .act_row, .precharge, .refresh, .read, .write,
    .open(mutant.open), .open_row(mutant.open_row), .column_ready(mutant.column_ready),
    .act_ready(mutant.act_ready), .refresh_ready(mutant.refresh_ready),
    .precharge_ready(mutant.precharge_ready)
  );

  // the row picker's rules, read from its act_allowed and refresh_allowed
  always_comb begin
    if (ACT_RULE && rst_n && act) assume (gated.act_ready);
    if (REFRESH_RULE && rst_n && refresh) assume (gated.refresh_ready);
  end

  // both banks start in any state, so they are compared only once a reset has passed
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  always_comb begin
    if (reset_seen) assert (gated == mutant);
  end

endmodule
