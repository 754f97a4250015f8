// Response registers of the three lookup ports and the replay lane
//
// A replay enters at the select stage and travels two stages beside the bank
// lanes, so it reaches the response registers in the same cycle as a lookup
// that was selected with it would have. Its port gave up its select slot for
// it, so each port gets at most one of bank 0, bank 1 or the replay per cycle.
// Every stage drops loads that the registered flush names.
module stlb_response
  import stlb_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  logic                                flush_valid,
  input  logic [LQID_W-1:0]                   flush_lqid,

  // bank lanes at resolve
  input  logic [NUM_BANKS-1:0]                resolve_valid,
  input  logic [NUM_BANKS-1:0]                resolve_hit,
  input  logic [NUM_BANKS-1:0][1:0]           resolve_port,
  input  logic [NUM_BANKS-1:0][LQID_W-1:0]    resolve_lqid,
  input  logic [NUM_BANKS-1:0][PPN_W-1:0]     resolve_ppn,
  input  logic [NUM_BANKS-1:0][ATTR_W-1:0]    resolve_attr,

  // held walk results for lookups that matched a finished walk
  input  logic [NUM_BANKS-1:0]                take_result,
  input  logic [NUM_BANKS-1:0][PPN_W-1:0]     result_ppn,
  input  logic [NUM_BANKS-1:0][ATTR_W-1:0]    result_attr,
  input  logic [NUM_BANKS-1:0]                result_fault,

  // replay at the select stage
  input  logic                                replay_valid,
  input  logic                                replay_held,
  input  logic [1:0]                          replay_port,
  input  logic [LQID_W-1:0]                   replay_lqid,
  input  logic [PPN_W-1:0]                    replay_ppn,
  input  logic [ATTR_W-1:0]                   replay_attr,
  input  logic                                replay_fault,

  output logic [NUM_PORTS-1:0]                rsp_valid,
  output logic [NUM_PORTS-1:0][LQID_W-1:0]    rsp_lqid,
  output logic [NUM_PORTS-1:0][PPN_W-1:0]     rsp_ppn,
  output logic [NUM_PORTS-1:0][ATTR_W-1:0]    rsp_attr,
  output logic [NUM_PORTS-1:0]                rsp_fault,

  output logic                                lane_busy,
  output logic [1:0]                          flush_drops
);

  typedef struct packed {
    logic [1:0]        port;
    logic [LQID_W-1:0] lqid;
    logic [PPN_W-1:0]  ppn;
    logic [ATTR_W-1:0] attr;
    logic              fault;
  } replay_t;

  replay_t replay_in;
  replay_t lane_read_q;
  replay_t lane_resolve_q;
  logic    lane_read_valid_q;
  logic    lane_resolve_valid_q;
  logic    replay_flushed;
  logic    lane_read_flushed;
  logic    lane_resolve_flushed;
  logic    lane_valid;
  logic    clk_lane_read;
  logic    clk_lane_resolve;

  assign replay_in.port = replay_port;
  assign replay_in.lqid = replay_lqid;
  assign replay_in.ppn = replay_ppn;
  assign replay_in.attr = replay_attr;
  assign replay_in.fault = replay_fault;

  // replay lane
  assign replay_flushed = flush_valid & lqid_flushed(replay_lqid, flush_lqid);
  assign lane_read_flushed = flush_valid & lqid_flushed(lane_read_q.lqid, flush_lqid);
  assign lane_resolve_flushed = flush_valid & lqid_flushed(lane_resolve_q.lqid, flush_lqid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_read_valid_q <= 1'b0;
      lane_resolve_valid_q <= 1'b0;
    end else begin
      lane_read_valid_q <= replay_valid & ~replay_flushed;
      lane_resolve_valid_q <= lane_read_valid_q & ~lane_read_flushed;
    end
  end

  stlb_clock_gate u_gate_lane_read (
    .clk         (clk),
    .enable      (replay_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_lane_read)
  );

  stlb_clock_gate u_gate_lane_resolve (
    .clk         (clk),
    .enable      (lane_read_valid_q),
    .test_enable (scan_en),
    .gated_clk   (clk_lane_resolve)
  );

  always_ff @(posedge clk_lane_read) begin
    lane_read_q <= replay_in;
  end

  always_ff @(posedge clk_lane_resolve) begin
    lane_resolve_q <= lane_read_q;
  end

  assign lane_valid = lane_resolve_valid_q & ~lane_resolve_flushed;
  assign lane_busy = lane_read_valid_q | lane_resolve_valid_q;
  assign flush_drops = 2'(replay_held & replay_flushed)
                     + 2'(lane_read_valid_q & lane_read_flushed)
                     + 2'(lane_resolve_valid_q & lane_resolve_flushed);

  // bank lane results
  logic [NUM_BANKS-1:0]              answer;
  logic [NUM_BANKS-1:0][PPN_W-1:0]   answer_ppn;
  logic [NUM_BANKS-1:0][ATTR_W-1:0]  answer_attr;
  logic [NUM_BANKS-1:0]              answer_fault;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_lane
    assign answer[b] = resolve_valid[b] & (resolve_hit[b] | take_result[b]);
    assign answer_ppn[b] = resolve_hit[b] ? resolve_ppn[b] : result_ppn[b];
    assign answer_attr[b] = resolve_hit[b] ? resolve_attr[b] : result_attr[b];
    assign answer_fault[b] = ~resolve_hit[b] & result_fault[b];
  end

  // response registers
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    logic from_bank0;
    logic from_bank1;
    logic from_replay;
    logic valid_next;
    logic clk_response;

    assign from_bank0 = answer[0] & (resolve_port[0] == 2'(p));
    assign from_bank1 = answer[1] & (resolve_port[1] == 2'(p));
    assign from_replay = lane_valid & (lane_resolve_q.port == 2'(p));
    assign valid_next = from_bank0 | from_bank1 | from_replay;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rsp_valid[p] <= 1'b0;
      end else begin
        rsp_valid[p] <= valid_next;
      end
    end

    stlb_clock_gate u_gate_response (
      .clk         (clk),
      .enable      (valid_next),
      .test_enable (scan_en),
      .gated_clk   (clk_response)
    );

    logic [LQID_W-1:0] lqid_q;
    logic [PPN_W-1:0]  ppn_q;
    logic [ATTR_W-1:0] attr_q;
    logic              fault_q;

    always_ff @(posedge clk_response) begin
      lqid_q <= ({LQID_W{from_bank0}} & resolve_lqid[0])
              | ({LQID_W{from_bank1}} & resolve_lqid[1])
              | ({LQID_W{from_replay}} & lane_resolve_q.lqid);
      ppn_q <= ({PPN_W{from_bank0}} & answer_ppn[0])
             | ({PPN_W{from_bank1}} & answer_ppn[1])
             | ({PPN_W{from_replay}} & lane_resolve_q.ppn);
      attr_q <= ({ATTR_W{from_bank0}} & answer_attr[0])
              | ({ATTR_W{from_bank1}} & answer_attr[1])
              | ({ATTR_W{from_replay}} & lane_resolve_q.attr);
      fault_q <= (from_bank0 & answer_fault[0])
               | (from_bank1 & answer_fault[1])
               | (from_replay & lane_resolve_q.fault);
    end

    assign rsp_lqid[p] = lqid_q;
    assign rsp_ppn[p] = ppn_q;
    assign rsp_attr[p] = attr_q;
    assign rsp_fault[p] = fault_q;

    // The arbiter gives each port one select slot per cycle.
    a_one_source: assert property (@(posedge clk) disable iff (!rst_n)
                                   $onehot0({from_bank0, from_bank1, from_replay}));
  end

endmodule
