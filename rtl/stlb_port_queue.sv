// Two-entry request queue of one lookup port, which is also its boundary register
//
// The head always sits in entry 0, which lets the arbiter and the SRAM
// address start from flop outputs. A flush removes matching entries anywhere in the queue and the
// survivors move up. Ready is a flop: it is high only when at most one entry
// will be left after this cycle, so a handshake always finds room.
module stlb_port_queue
  import stlb_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              accept_enable,
  input  logic              admit,

  input  logic              req_valid,
  output logic              req_ready,
  input  logic [VPN_W-1:0]  req_vpn,
  input  logic [ASID_W-1:0] req_asid,
  input  logic [LQID_W-1:0] req_lqid,

  input  logic              flush_valid,
  input  logic [LQID_W-1:0] flush_lqid,

  input  logic              pop,
  output logic              head_valid,
  output logic [VPN_W-1:0]  head_vpn,
  output logic [ASID_W-1:0] head_asid,
  output logic [LQID_W-1:0] head_lqid,
  output logic              head_flushed,

  output logic              push,
  output logic [1:0]        occupancy,
  output logic [1:0]        flush_drops
);

  logic              valid0;
  logic              valid1;
  logic [VPN_W-1:0]  vpn0;
  logic [VPN_W-1:0]  vpn1;
  logic [ASID_W-1:0] asid0;
  logic [ASID_W-1:0] asid1;
  logic [LQID_W-1:0] lqid0;
  logic [LQID_W-1:0] lqid1;

  logic flushed0;
  logic flushed1;
  logic keep0;
  logic keep1;
  logic load0;
  logic load1;
  logic valid0_next;
  logic valid1_next;
  logic ready_next;
  logic clk_entry0;
  logic clk_entry1;

  // handshake
  assign push = req_valid & req_ready;

  // flush and pop
  assign flushed0 = flush_valid & lqid_flushed(lqid0, flush_lqid);
  assign flushed1 = flush_valid & lqid_flushed(lqid1, flush_lqid);
  assign keep0 = valid0 & ~pop & ~flushed0;
  assign keep1 = valid1 & ~flushed1;

  assign flush_drops = {1'b0, valid0 & flushed0} + {1'b0, valid1 & flushed1};

  // next occupancy
  assign valid0_next = keep0 | keep1 | push;
  assign valid1_next = (keep0 & keep1) | (push & (keep0 | keep1));
  assign load0 = ~keep0 & (keep1 | push);
  assign load1 = push & (keep0 | keep1);

  assign ready_next = accept_enable & admit & ~valid1_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid0 <= 1'b0;
      valid1 <= 1'b0;
      req_ready <= 1'b0;
    end else begin
      valid0 <= valid0_next;
      valid1 <= valid1_next;
      req_ready <= ready_next;
    end
  end

  // entry payloads
  stlb_clock_gate u_gate_entry0 (
    .clk         (clk),
    .enable      (load0),
    .test_enable (scan_en),
    .gated_clk   (clk_entry0)
  );

  stlb_clock_gate u_gate_entry1 (
    .clk         (clk),
    .enable      (load1),
    .test_enable (scan_en),
    .gated_clk   (clk_entry1)
  );

  always_ff @(posedge clk_entry0) begin
    vpn0 <= keep1 ? vpn1 : req_vpn;
    asid0 <= keep1 ? asid1 : req_asid;
    lqid0 <= keep1 ? lqid1 : req_lqid;
  end

  always_ff @(posedge clk_entry1) begin
    vpn1 <= req_vpn;
    asid1 <= req_asid;
    lqid1 <= req_lqid;
  end

  // head
  assign head_valid = valid0;
  assign head_vpn = vpn0;
  assign head_asid = asid0;
  assign head_lqid = lqid0;
  assign head_flushed = flushed0;

  assign occupancy = {1'b0, valid0} + {1'b0, valid1};

  // A handshake into a full queue would overwrite entry 1.
  a_no_overflow: assert property (@(posedge clk) disable iff (!rst_n) !(push && keep0 && keep1));

endmodule
