// EVENT 11 against single flushes timed from the leaf R beat of one walk

  // one load parked on a walk, flushed in each cycle from its leaf R beat to past its response
  localparam int FLUSH_CASE_LAST_OFFSET = 12;

  task automatic flush_count_case();
    bit [35:0] page;
    bit [7:0] id;
    bit [31:0] count_before;
    bit [31:0] count_after;
    int port;
    int dropped_before;
    int expected;
    int waited;
    bit seen;
    int counted_drops;
    int answers;
    flush_reuse = 1'b0;
    l2_settings(2, 2, 100);
    wait_quiet();
    counted_drops = 0;
    answers = 0;
    for (int offset = 0; offset <= FLUSH_CASE_LAST_OFFSET; offset++) begin
      page = new_page(root_of[current_asid], PAGE_NORMAL);
      id = reserve_ids(1);
      port = offset % 3;
      read_event(EV_FLUSHED, count_before);
      dropped_before = model.dropped;
      beat_flush_address = leaf_of(page);
      beat_flush_offset = offset;
      beat_flush_id = id;
      beat_flush_beat = -1;
      beat_flush_armed = 1'b1;
      send_id(port, page, id);
      // The load's own answer, if any, is seen at the port; the model takes an answer in the cycle
      // after fl_valid without a record.
      seen = 1'b0;
      waited = 0;
      while (beat_flush_armed || flush_pending || model.live.exists(int'(id)) || !ports_empty()) begin
        @(cycle_done);
        if (lk_rsp_valid[port] === 1'b1 && lk_rsp_lqid[port] === id) begin
          seen = 1'b1;
        end
        waited++;
        if (waited > 3000) begin
          fail($sformatf("flush count, offset %0d: load %02h neither answered nor flushed after %0d cycles",
                         offset, id, waited));
          finish_run();
        end
      end
      repeat (4) begin
        @(cycle_done);
        if (lk_rsp_valid[port] === 1'b1 && lk_rsp_lqid[port] === id) begin
          seen = 1'b1;
        end
      end
      wait_quiet();
      read_event(EV_FLUSHED, count_after);
      expected = (model.dropped != dropped_before && !seen) ? 1 : 0;
      counted_drops += expected;
      answers += seen ? 1 : 0;
      $display("flush count: flush %0d cycles after the leaf R beat, load %s, EVENT 11 +%0d (expected +%0d)",
               offset, seen ? "answered" : "dropped", count_after - count_before, expected);
      if (count_after - count_before != 32'(expected)) begin
        fail($sformatf("flush %0d cycles after the leaf R beat: EVENT 11 rose by %0d, expected %0d (load %s)",
                       offset, count_after - count_before, expected, seen ? "answered" : "dropped"));
      end
    end
    // The offsets span both outcomes: loads dropped in the walk, the replay register and the lane,
    // and loads answered before the flush.
    if (counted_drops == 0 || answers == 0) begin
      fail($sformatf("flush count: %0d dropped and %0d answered of %0d offsets, expected both outcomes",
                     counted_drops, answers, FLUSH_CASE_LAST_OFFSET + 1));
    end
  endtask
