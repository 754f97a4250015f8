// Age-matrix write cases of the parked-load buffer, counted per cycle for the record
module stlb_age_cases
  import stlb_pkg::*;
#(
  parameter int NUM_MSHR = 8
) (
  input logic                                 clk,
  input logic                                 rst_n,
  input logic [NUM_BANKS-1:0][NUM_PARKED-1:0] slot,
  input logic [NUM_BANKS-1:0]                 insert_assigned,
  input logic [NUM_BANKS-1:0][LQID_W-1:0]     insert_lqid,
  input logic [NUM_PARKED-1:0]                valid_q,
  input logic [NUM_PARKED-1:0]                drop,
  input logic [NUM_PARKED-1:0]                replay_pick,
  input logic [NUM_PARKED-1:0][LQID_W-1:0]    lqid_q,
  input logic [NUM_MSHR-1:0]                  mshr_busy
);

  // rows of the table
  typedef enum int {
    BOTH_LANE0_BELOW,
    BOTH_LANE1_BELOW,
    LANE0_BELOW_UNUSED,
    LANE0_BELOW_FLUSHED,
    LANE0_BELOW_REPLAYED,
    LANE1_BELOW,
    LANE0_ABOVE,
    LANE0_ABOVE_ENTRY_11,
    LANE0_27_ABOVE_11,
    LANE1_ABOVE_UNUSED,
    LANE1_ABOVE_FLUSHED,
    LANE1_ABOVE_REPLAYED,
    WRAP_BIT_DIFFERS,
    UNASSIGNED_ALL_BUSY,
    ROWS
  } row_t;

  // how an entry was last freed
  localparam int UNUSED = 0;
  localparam int FLUSHED = 1;
  localparam int REPLAYED = 2;

  // Lane 1 below lane 0 in one cycle cannot be reached. Lane 0 takes the lowest free entry and
  // lane 1 the highest, and the admission never lets both park on the last free one
  // (a_parked_room). Entry 27 above entry 11 has a row of its own because a mutant of that one
  // pair's write survived the release 1.7 bench.
  localparam bit REACHABLE [ROWS] = '{1, 0, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1};

  longint count [ROWS][2];
  int freed_by [NUM_PARKED];
  bit seen [ROWS][2];
  logic [NUM_PARKED-1:0] occupied;

  function automatic void note(row_t row, bit column);
    seen[row][column] = 1'b1;
  endfunction

  // a new entry written against an occupied one: column 0 when the new load is older
  function automatic void pair(row_t row, logic [LQID_W-1:0] new_id, logic [LQID_W-1:0] old_id);
    note(row, !lqid_older(new_id, old_id));
    if (new_id[LQID_W-1] != old_id[LQID_W-1]) begin
      note(WRAP_BIT_DIFFERS, !lqid_older(new_id, old_id));
    end
  endfunction

  function automatic row_t by_cause(row_t unused_row, int cause);
    return row_t'(unused_row + cause);
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < NUM_PARKED; k++) begin
        freed_by[k] = UNUSED;
      end
    end else begin
      for (int r = 0; r < ROWS; r++) begin
        seen[r] = '{1'b0, 1'b0};
      end
      occupied = valid_q & ~drop & ~replay_pick;

      // the write chain of the age matrix, pair by pair
      for (int j = 0; j < NUM_PARKED; j++) begin
        for (int k = j + 1; k < NUM_PARKED; k++) begin
          if (slot[0][j] && slot[1][k]) begin
            note(BOTH_LANE0_BELOW, !lqid_older(insert_lqid[0], insert_lqid[1]));
            if (insert_lqid[0][LQID_W-1] != insert_lqid[1][LQID_W-1]) begin
              note(WRAP_BIT_DIFFERS, !lqid_older(insert_lqid[0], insert_lqid[1]));
            end
          end else if (slot[1][j] && slot[0][k]) begin
            note(BOTH_LANE1_BELOW, !lqid_older(insert_lqid[0], insert_lqid[1]));
          end else if (slot[0][j]) begin
            if (occupied[k]) begin
              pair(by_cause(LANE0_BELOW_UNUSED, freed_by[j]), insert_lqid[0], lqid_q[k]);
            end
          end else if (slot[1][j]) begin
            if (occupied[k]) begin
              pair(LANE1_BELOW, insert_lqid[1], lqid_q[k]);
            end
          end else if (slot[0][k]) begin
            if (occupied[j]) begin
              pair(LANE0_ABOVE, insert_lqid[0], lqid_q[j]);
              if (j == 11) begin
                pair(LANE0_ABOVE_ENTRY_11, insert_lqid[0], lqid_q[j]);
              end
              if (j == 11 && k == 27) begin
                pair(LANE0_27_ABOVE_11, insert_lqid[0], lqid_q[j]);
              end
            end
          end else if (slot[1][k]) begin
            if (occupied[j]) begin
              pair(by_cause(LANE1_ABOVE_UNUSED, freed_by[k]), insert_lqid[1], lqid_q[j]);
            end
          end
        end
      end

      // unassigned parks while no MSHR is free, by lane
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (|slot[b] && !insert_assigned[b] && &mshr_busy) begin
          note(UNASSIGNED_ALL_BUSY, 1'(b));
        end
      end

      for (int r = 0; r < ROWS; r++) begin
        for (int c = 0; c < 2; c++) begin
          count[r][c] += seen[r][c];
        end
      end

      for (int k = 0; k < NUM_PARKED; k++) begin
        if (valid_q[k] && drop[k]) begin
          freed_by[k] = FLUSHED;
        end else if (valid_q[k] && replay_pick[k]) begin
          freed_by[k] = REPLAYED;
        end
      end
    end
  end

  function automatic string label(int row);
    case (row)
      BOTH_LANE0_BELOW:     return "two parks, lane 0 below lane 1";
      BOTH_LANE1_BELOW:     return "two parks, lane 1 below lane 0";
      LANE0_BELOW_UNUSED:   return "lane 0 below occupied, entry unused";
      LANE0_BELOW_FLUSHED:  return "lane 0 below occupied, entry flushed";
      LANE0_BELOW_REPLAYED: return "lane 0 below occupied, entry replayed";
      LANE1_BELOW:          return "lane 1 below occupied";
      LANE0_ABOVE:          return "lane 0 above occupied";
      LANE0_ABOVE_ENTRY_11: return "lane 0 above occupied entry 11";
      LANE0_27_ABOVE_11:    return "lane 0 at entry 27 above occupied entry 11";
      LANE1_ABOVE_UNUSED:   return "lane 1 above occupied, entry unused";
      LANE1_ABOVE_FLUSHED:  return "lane 1 above occupied, entry flushed";
      LANE1_ABOVE_REPLAYED: return "lane 1 above occupied, entry replayed";
      WRAP_BIT_DIFFERS:     return "IDs differ in the wrap bit";
      UNASSIGNED_ALL_BUSY:  return "unassigned park, every MSHR busy";
      default:              return "";
    endcase
  endfunction

  // Columns are new older and new younger, except lane 0 older and lane 1 older for two parks
  // and lane 0 and lane 1 for the unassigned parks.
  final begin
    $display("age cases: %-44s %10s %10s", "write (cycles)", "older", "younger");
    for (int r = 0; r < ROWS; r++) begin
      $display("age cases: %-44s %10d %10d%s", label(r), count[r][0], count[r][1],
               REACHABLE[r] ? "" : "  (not reachable)");
    end
  end

endmodule

bind stlb_parked_loads stlb_age_cases #(
  .NUM_MSHR (NUM_MSHR)
) u_age_cases (
  .clk             (clk),
  .rst_n           (rst_n),
  .slot            (slot),
  .insert_assigned (insert_assigned),
  .insert_lqid     (insert_lqid),
  .valid_q         (valid_q),
  .drop            (drop),
  .replay_pick     (replay_pick),
  .lqid_q          (lqid_q),
  // upward name into the MSHR file around the buffer
  .mshr_busy       (u_mshr_file.busy_q)
);
