// Reference model of the STLB: page tables held by the L2 model, and the response scoreboard
package stlb_ref_pkg;

  import stlb_pkg::*;

  // translation of one 4 KB page, as a walk would find it
  class translation;
    bit fault;
    bit [PPN_W-1:0] ppn;
    bit [ATTR_W-1:0] attr;
    bit [1:0] size;
    bit [PA_W-1:0] path[$];

    function bit same_result(translation other);
      return fault == other.fault && ppn == other.ppn && attr == other.attr;
    endfunction

    function bit on_path(bit [PA_W-1:0] address);
      foreach (path[i]) begin
        if (path[i] == address) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function string image();
      if (fault) begin
        return "fault";
      end
      return $sformatf("ppn %010h attr %02h", ppn, attr);
    endfunction
  endclass

  // PTE words of the L2, with the values that an invalidation in progress may still show
  class page_tables;
    bit [63:0] words[bit [PA_W-1:0]];
    bit [63:0] old_words[bit [PA_W-1:0]];
    bit [1:0] error_response[bit [PA_W-1:0]];
    int reads[bit [PA_W-1:0]];
    int table_level[bit [PPN_W-1:0]];
    bit [PPN_W-1:0] next_table = 40'h00_0010_0000;

    function bit [PPN_W-1:0] new_table(int level);
      next_table = next_table + 1;
      table_level[next_table] = level;
      return next_table;
    endfunction

    static function bit [PA_W-1:0] pte_address(bit [PPN_W-1:0] table_ppn, bit [VPN_W-1:0] vpn, int level);
      bit [8:0] index;
      index = 9'(vpn >> ((level - 1) * 9));
      return {table_ppn, index, 3'b000};
    endfunction

    function bit [63:0] read(bit [PA_W-1:0] address, bit old);
      if (old && old_words.exists(address)) begin
        return old_words[address];
      end
      if (words.exists(address)) begin
        return words[address];
      end
      return 64'd0;
    endfunction

    // A change that the core covers with an invalidation keeps the old word until inv_done.
    function void write(bit [PA_W-1:0] address, bit [63:0] value, bit covered);
      if (covered && !old_words.exists(address)) begin
        old_words[address] = read(address, 1'b0);
      end
      words[address] = value;
    endfunction

    function void commit();
      old_words.delete();
    endfunction

    // what a returned PTE means to the walk: 1 ends it, 2 ends it with a fault
    function int classify(bit [PA_W-1:0] address, bit [63:0] pte, bit [1:0] response);
      int level;
      bit [PPN_W-1:0] next_ppn;
      level = table_level.exists(address[PA_W-1:12]) ? table_level[address[PA_W-1:12]] : 0;
      next_ppn = pte[51:12];
      if (response != 2'b00 || !pte[PTE_P] || pte[62:52] != '0 || (level == 4 && pte[PTE_PS]) ||
          (level == 3 && pte[PTE_PS] && next_ppn[17:0] != '0) ||
          (level == 2 && pte[PTE_PS] && next_ppn[8:0] != '0)) begin
        return 2;
      end
      if (level == 1 || pte[PTE_PS]) begin
        return 1;
      end
      return 0;
    endfunction

    function bit pending();
      return old_words.size() != 0;
    endfunction

    static function bit [63:0] pointer_pte(bit [PPN_W-1:0] ppn, bit rw, bit us, bit nx);
      bit [63:0] pte;
      pte = '0;
      pte[PTE_P] = 1'b1;
      pte[PTE_RW] = rw;
      pte[PTE_US] = us;
      pte[PTE_A] = 1'b1;
      pte[51:12] = ppn;
      pte[PTE_NX] = nx;
      return pte;
    endfunction

    static function bit [63:0] leaf_pte(bit [PPN_W-1:0] ppn, bit huge_page, bit [7:0] flags);
      bit [63:0] pte;
      pte = '0;
      pte[PTE_P] = 1'b1;
      pte[PTE_RW] = flags[0];
      pte[PTE_US] = flags[1];
      pte[PTE_PWT] = flags[2];
      pte[PTE_PCD] = flags[3];
      pte[PTE_A] = flags[4];
      pte[PTE_D] = flags[5];
      pte[PTE_PS] = huge_page;
      pte[PTE_G] = flags[6];
      pte[PTE_NX] = flags[7];
      pte[51:12] = ppn;
      return pte;
    endfunction

    // Build the tables down to the leaf level (1 for 4 KB, 2 for 2 MB, 3 for 1 GB) and return the
    // address of the leaf PTE, which the caller writes.
    function bit [PA_W-1:0] leaf_address(bit [PPN_W-1:0] root, bit [VPN_W-1:0] vpn, int leaf_level);
      bit [PPN_W-1:0] table_ppn;
      bit [PA_W-1:0] address;
      bit [63:0] pte;
      table_ppn = root;
      for (int level = 4; level > leaf_level; level--) begin
        address = pte_address(table_ppn, vpn, level);
        pte = read(address, 1'b0);
        if (!pte[PTE_P] || pte[PTE_PS]) begin
          pte = pointer_pte(new_table(level - 1), ($urandom_range(0, 9) != 0), ($urandom_range(0, 4) != 0),
                            ($urandom_range(0, 5) == 0));
          words[address] = pte;
        end
        table_ppn = pte[51:12];
      end
      return pte_address(table_ppn, vpn, leaf_level);
    endfunction

    function bit [PA_W-1:0] map(bit [PPN_W-1:0] root, bit [VPN_W-1:0] vpn, int leaf_level,
                                bit [PPN_W-1:0] ppn, bit [7:0] flags);
      bit [PA_W-1:0] address;
      address = leaf_address(root, vpn, leaf_level);
      words[address] = leaf_pte(ppn, leaf_level != 1, flags);
      return address;
    endfunction

    function translation walk(bit [PPN_W-1:0] root, bit [VPN_W-1:0] vpn, bit old);
      translation result;
      bit [PPN_W-1:0] table_ppn;
      bit [PA_W-1:0] address;
      bit [63:0] pte;
      bit rw_all;
      bit us_all;
      bit nx_any;
      bit [PPN_W-1:0] leaf_ppn;
      result = new();
      table_ppn = root;
      rw_all = 1'b1;
      us_all = 1'b1;
      nx_any = 1'b0;
      for (int level = 4; level >= 1; level--) begin
        address = pte_address(table_ppn, vpn, level);
        result.path.push_back(address);
        pte = read(address, old);
        leaf_ppn = pte[51:12];

        // faults
        if (error_response.exists(address) || !pte[PTE_P] || pte[62:52] != '0 ||
            (level == 4 && pte[PTE_PS]) ||
            (level == 3 && pte[PTE_PS] && leaf_ppn[17:0] != '0) ||
            (level == 2 && pte[PTE_PS] && leaf_ppn[8:0] != '0)) begin
          result.fault = 1'b1;
          return result;
        end

        rw_all = rw_all & pte[PTE_RW];
        us_all = us_all & pte[PTE_US];
        nx_any = nx_any | pte[PTE_NX];

        // leaf
        if (level == 1 || pte[PTE_PS]) begin
          case (level)
            3: result.ppn = {leaf_ppn[39:18], vpn[17:0]};
            2: result.ppn = {leaf_ppn[39:9], vpn[8:0]};
            default: result.ppn = leaf_ppn;
          endcase
          result.size = (level == 3) ? PAGE_1G : (level == 2) ? PAGE_2M : PAGE_4K;
          result.attr = {nx_any, pte[PTE_G], pte[PTE_D], pte[PTE_A], pte[PTE_PCD], pte[PTE_PWT],
                         us_all, rw_all};
          return result;
        end
        table_ppn = leaf_ppn;
      end
      return result;
    endfunction
  endclass

  // one load from acceptance to its response
  class load_record;
    int serial;
    bit [LQID_W-1:0] lqid;
    bit [VPN_W-1:0] vpn;
    bit [ASID_W-1:0] asid;
    bit [PPN_W-1:0] root;
    int port;
    longint accept_cycle;
    longint response_cycle = -1;
    int group = -1;
    bit error_fault;
    translation allowed[$];

    function void allow(translation result);
      foreach (allowed[i]) begin
        if (allowed[i].same_result(result)) begin
          return;
        end
      end
      allowed.push_back(result);
    endfunction

    // keep the new translation, and a fault where an AXI error may have caused one
    function void reset_allowed(translation result);
      translation fault_result;
      allowed.delete();
      allowed.push_back(result);
      if (error_fault) begin
        fault_result = new();
        fault_result.fault = 1'b1;
        allow(fault_result);
      end
    endfunction

    function bit on_path(bit [PA_W-1:0] address);
      foreach (allowed[i]) begin
        if (allowed[i].on_path(address)) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function string image();
      string text;
      text = $sformatf("id %02h port %0d vpn %09h asid %04h accepted %0d, expected", lqid, port, vpn, asid,
                       accept_cycle);
      foreach (allowed[i]) begin
        text = {text, (i == 0) ? " " : " or ", allowed[i].image()};
      end
      return text;
    endfunction
  endclass

  typedef struct {
    bit [PA_W-1:0] address;
    longint cycle;
  } error_event_t;

  class record_list;
    load_record items[$];

    function void push(load_record record);
      items.push_back(record);
    endfunction
  endclass

  // Response scoreboard. A flushed load may still answer in the cycle after fl_valid only.
  class reference_model;
    page_tables tables;
    load_record live[int];
    longint dropped_at[int];
    record_list groups[int];
    error_event_t recent_errors[$];
    int errors;
    int serial;
    int accepted;
    int answered;
    int dropped;
    int hit_latency_max;
    int latency_group = -2;
    bit verbose;

    // Any fault that one-shot AXI errors may cause is allowed for loads accepted this many
    // cycles after the error beat, because a finished MSHR holds its fault for later matches.
    localparam int ERROR_WINDOW = 400;

    // loads of this group only measure latency and are not checked for replay order
    localparam int MEASURE_GROUP = 1000;

    function new(page_tables tables);
      this.tables = tables;
    endfunction

    function void fail(longint cycle, string text);
      errors++;
      $display("ERROR cycle %0d: %s", cycle, text);
    endfunction

    function translation expected_now(bit [PPN_W-1:0] root, bit [VPN_W-1:0] vpn);
      return tables.walk(root, vpn, 1'b0);
    endfunction

    function void accept(int port, bit [LQID_W-1:0] lqid, bit [VPN_W-1:0] vpn, bit [ASID_W-1:0] asid,
                         bit [PPN_W-1:0] root, longint cycle, int group);
      load_record record;
      translation fault_result;
      if (live.exists(lqid)) begin
        fail(cycle, $sformatf("bench reused live load ID %02h", lqid));
      end
      record = new();
      serial++;
      record.serial = serial;
      record.lqid = lqid;
      record.vpn = vpn;
      record.asid = asid;
      record.root = root;
      record.port = port;
      record.accept_cycle = cycle;
      record.group = group;
      record.allow(tables.walk(root, vpn, 1'b0));
      if (tables.pending()) begin
        record.allow(tables.walk(root, vpn, 1'b1));
      end
      foreach (recent_errors[i]) begin
        if (recent_errors[i].cycle + ERROR_WINDOW >= cycle && record.on_path(recent_errors[i].address)) begin
          fault_result = new();
          fault_result.fault = 1'b1;
          record.allow(fault_result);
          record.error_fault = 1'b1;
        end
      end
      live[lqid] = record;
      if (group >= 0 && group < MEASURE_GROUP) begin
        if (!groups.exists(group)) begin
          groups[group] = new();
        end
        groups[group].push(record);
      end
      accepted++;
    endfunction

    function void respond(int port, bit [LQID_W-1:0] lqid, bit [PPN_W-1:0] ppn, bit [ATTR_W-1:0] attr,
                          bit fault, longint cycle);
      load_record record;
      bit matched;
      if (dropped_at.exists(lqid) && cycle <= dropped_at[lqid] + 1) begin
        return;
      end
      if (!live.exists(lqid)) begin
        fail(cycle, $sformatf("port %0d answered ID %02h, which has no live load (dropped or answered)",
                              port, lqid));
        return;
      end
      record = live[lqid];
      if (record.port != port) begin
        fail(cycle, $sformatf("answer on port %0d for a load taken on port %0d: %s", port, record.port,
                              record.image()));
      end
      matched = 1'b0;
      foreach (record.allowed[i]) begin
        if (record.allowed[i].fault) begin
          matched |= fault && ppn == '0 && attr == '0;
        end else begin
          matched |= !fault && ppn == record.allowed[i].ppn && attr == record.allowed[i].attr;
        end
      end
      if (!matched) begin
        fail(cycle, $sformatf("port %0d seen %s ppn %010h attr %02h; %s", port, fault ? "fault" : "no fault",
                              ppn, attr, record.image()));
      end else if (verbose) begin
        $display("cycle %0d: answer %s", cycle, record.image());
      end
      if (record.group == latency_group && cycle - record.accept_cycle > hit_latency_max) begin
        hit_latency_max = int'(cycle - record.accept_cycle);
      end
      record.response_cycle = cycle;
      live.delete(lqid);
      answered++;
    endfunction

    // fl_valid in this cycle drops every live load of this ID or younger
    function void flush(bit [LQID_W-1:0] flush_lqid, longint cycle);
      int ids[$];
      foreach (live[id]) begin
        if (lqid_flushed(LQID_W'(id), flush_lqid)) begin
          ids.push_back(id);
        end
      end
      foreach (ids[i]) begin
        live[ids[i]].response_cycle = -2;
        live.delete(ids[i]);
        dropped_at[ids[i]] = cycle;
        dropped++;
      end
    endfunction

    function void core_reset(longint cycle);
      foreach (live[id]) begin
        live[id].response_cycle = -2;
        dropped++;
      end
      live.delete();
      dropped_at.delete();
    endfunction

    // A table change adds the new translation to every load in flight.
    function void tables_changed();
      foreach (live[id]) begin
        live[id].allow(tables.walk(live[id].root, live[id].vpn, 1'b0));
      end
    endfunction

    // From the cycle after inv_done only the new translation may be returned.
    function void invalidation_done();
      tables.commit();
      foreach (live[id]) begin
        live[id].reset_allowed(tables.walk(live[id].root, live[id].vpn, 1'b0));
      end
    endfunction

    function void axi_error(bit [PA_W-1:0] address, longint cycle);
      error_event_t event_entry;
      translation fault_result;
      event_entry.address = address;
      event_entry.cycle = cycle;
      recent_errors.push_back(event_entry);
      if (recent_errors.size() > 64) begin
        void'(recent_errors.pop_front());
      end
      foreach (live[id]) begin
        if (live[id].on_path(address)) begin
          fault_result = new();
          fault_result.fault = 1'b1;
          live[id].allow(fault_result);
          live[id].error_fault = 1'b1;
        end
      end
    endfunction

    function bit busy();
      return live.size() != 0;
    endfunction

    // Loads parked on one walk answer oldest first, one per cycle.
    function void check_groups(longint cycle);
      load_record members[$];
      int checked;
      checked = 0;
      foreach (groups[g]) begin
        members = groups[g].items;
        checked += members.size();
        foreach (members[i]) begin
          for (int j = 0; j < members.size(); j++) begin
            if (members[i].response_cycle >= 0 && members[j].response_cycle >= 0 &&
                lqid_older(members[i].lqid, members[j].lqid) &&
                members[i].response_cycle >= members[j].response_cycle) begin
              fail(cycle, $sformatf("group %0d: ID %02h (answered %0d) is older than ID %02h (answered %0d)",
                                    g, members[i].lqid, members[i].response_cycle, members[j].lqid,
                                    members[j].response_cycle));
            end
          end
        end
      end
      if (checked != 0) begin
        $display("replay order checked for %0d loads in %0d groups", checked, groups.size());
      end
    endfunction

    // Replays across walks, oldest first among the loads whose walk is done. A test that runs
    // groups at the same time parks every load of a group on the group's walk before the walk
    // ends, so from the pick of the group's first replay on, each member still waiting is ready.
    // A load of another group answered after that first replay must then not pass an older
    // member. Every replay takes the same number of cycles from the pick to the pins, so answer
    // cycles stand in for pick cycles. Flushed loads have no answer cycle and are left out.
    function void check_across(longint cycle);
      load_record older_members[$];
      load_record younger_members[$];
      longint first[int];
      int pairs;
      int breaks;
      pairs = 0;
      breaks = 0;
      foreach (groups[g]) begin
        older_members = groups[g].items;
        first[g] = -1;
        foreach (older_members[i]) begin
          if (older_members[i].response_cycle >= 0 &&
              (first[g] < 0 || older_members[i].response_cycle < first[g])) begin
            first[g] = older_members[i].response_cycle;
          end
        end
      end
      foreach (groups[older_group]) begin
        if (first[older_group] < 0) begin
          continue;
        end
        older_members = groups[older_group].items;
        foreach (groups[younger_group]) begin
          if (younger_group == older_group) begin
            continue;
          end
          younger_members = groups[younger_group].items;
          foreach (older_members[i]) begin
            foreach (younger_members[j]) begin
              if (check_pair(older_members[i], younger_members[j], first[older_group], pairs)) begin
                breaks++;
                if (breaks <= 8) begin
                  fail(cycle, $sformatf("groups %0d and %0d: ID %02h (answered %0d, its walk from %0d) is older than ID %02h (answered %0d)",
                                        older_group, younger_group, older_members[i].lqid,
                                        older_members[i].response_cycle, first[older_group],
                                        younger_members[j].lqid, younger_members[j].response_cycle));
                end else begin
                  errors++;
                end
              end
            end
          end
        end
      end
      if (pairs != 0) begin
        $display("replay order across walks checked for %0d pairs of loads, %0d out of order", pairs, breaks);
      end
    endfunction

    // a load of a walk that was already answering, against a younger load answered in between
    function bit check_pair(load_record older, load_record younger, longint walk_answered, inout int pairs);
      if (older.response_cycle < 0 || younger.response_cycle < 0 || !lqid_older(older.lqid, younger.lqid)) begin
        return 1'b0;
      end
      if (younger.response_cycle <= walk_answered) begin
        return 1'b0;
      end
      pairs++;
      return younger.response_cycle < older.response_cycle;
    endfunction

    function void check_drained(longint cycle);
      foreach (live[id]) begin
        fail(cycle, $sformatf("no answer: %s", live[id].image()));
      end
    endfunction
  endclass

  // parity error that one unit reports in a cycle: the STLB bank or the walk-cache level, way and set
  typedef struct packed {
    bit valid;
    bit [1:0] where;
    bit [1:0] way;
    bit [7:0] set;
  } parity_report_t;

  // PERR_LOG, stepped one core cycle at a time
  class parity_log;
    bit valid;
    bit overflow;
    bit unit;
    bit [1:0] where;
    bit [1:0] way;
    bit [7:0] set;

    // The errors of one cycle, and whether CLEAR[0] acts in it. An error in the cycle of the clear
    // is logged as the new first error. Bank 0 goes before bank 1 and the STLB before the walk
    // cache, and OVERFLOW is set whenever a reported error is not the one in the log.
    function void step(parity_report_t bank0, parity_report_t bank1, parity_report_t walk, bit clear);
      parity_report_t first;
      int reported;
      reported = int'(bank0.valid) + int'(bank1.valid) + int'(walk.valid);
      if (valid && !clear) begin
        overflow |= (reported != 0);
        return;
      end
      first = bank0.valid ? bank0 : bank1.valid ? bank1 : walk.valid ? walk : '0;
      valid = (reported != 0);
      overflow = (reported > 1);
      unit = !bank0.valid && !bank1.valid && walk.valid;
      where = first.where;
      way = first.way;
      set = first.set;
    endfunction

    function bit [31:0] image();
      return {valid, overflow, 5'b0, unit, 2'b0, where, 2'b0, way, 8'b0, set};
    endfunction

    function parity_log copy();
      parity_log other;
      other = new();
      other.valid = valid;
      other.overflow = overflow;
      other.unit = unit;
      other.where = where;
      other.way = way;
      other.set = set;
      return other;
    endfunction
  endclass

  // EVENT 12: lost bank slots, rebuilt from the lookups taken and answered at the ports
  //
  // A lookup selected in cycle s is answered in cycle s + 3, and so is a replay that took its
  // port's slot in cycle s, so the model judges cycle s once the answers of cycle s + 3 are in.
  // A selected lookup that misses is not answered then. Each lookup is therefore marked as one
  // that hits, one that misses, or unknown, and a winner of the round robin that should have
  // answered and did not shows that its bank was held. A hold of a bank without candidates
  // shows nowhere, so the two hold cycles of each fill are placed by the final PTE beat of its
  // walk, and may cost a count anywhere in that window. Only one fill runs at a time, so no two
  // holds of one bank share a cycle.
  localparam int SLOT_HIT = 0;
  localparam int SLOT_MISS = 1;
  localparam int SLOT_UNKNOWN = 2;

  class slot_lookup;
    bit [LQID_W-1:0] lqid;
    bit bank;
    int kind;
    longint taken;
  endclass

  class slot_queue;
    slot_lookup items[$];

    function void push(slot_lookup item);
      items.push_back(item);
    endfunction

    // head in select cycle s, which only a lookup taken before s can be
    function slot_lookup head(longint s);
      if (items.size() != 0 && items[0].taken < s) begin
        return items[0];
      end
      return null;
    endfunction

    function void pop();
      void'(items.pop_front());
    endfunction

    function void clear();
      items.delete();
    endfunction
  endclass

  // one fill, whose two hold cycles fall in [first, last]
  class slot_fill;
    bit bank;
    longint first;
    longint last;
  endclass

  localparam byte HOLD_EXPOSED = 1;
  localparam byte HOLD_HIDDEN = 2;
  localparam byte HOLD_SEEN = 3;

  // CNT_EN written, or CLEAR[1], acting in one cycle of [first, last]
  class slot_setting;
    bit clear;
    bit value;
    longint first;
    longint last;
  endclass

  class lost_slot_model;
    slot_queue queue[NUM_PORTS];
    int next_port[NUM_BANKS];
    bit lost[longint];
    slot_fill fills[$];

    // in a fill window, by cycle and bank (2 * s + bank): a hold would have cost a count, would
    // have cost nothing, or was seen
    byte hold_view[longint];
    slot_setting settings[$];
    longint hold_first[$];
    longint hold_last[$];
    longint counted_from;
    longint judged;
    bit tracking;
    string reason;

    // cycles in which a replay left a bank with one candidate where it would have had two
    int replay_saves;

    localparam longint OPEN = 64'h7FFF_FFFF_FFFF_FFFF;

    function new();
      for (int p = 0; p < NUM_PORTS; p++) begin
        queue[p] = new();
      end
      core_reset(0);
    endfunction

    function void forget();
      for (int p = 0; p < NUM_PORTS; p++) begin
        queue[p].clear();
      end
      lost.delete();
      fills.delete();
      hold_view.delete();
      settings.delete();
      hold_first.delete();
      hold_last.delete();
      replay_saves = 0;
    endfunction

    // After a core reset every queue is empty and both round robins start at port 0.
    function void core_reset(longint cycle);
      forget();
      next_port = '{0, 0};
      counted_from = cycle + 2;
      judged = cycle;
      tracking = 1'b1;
      reason = "";
    endfunction

    // Start counting from a quiet block, after CLEAR[1]. A round robin that the model has not
    // followed is learned from its next grant.
    function void arm(longint cycle);
      if (!tracking) begin
        next_port = '{-1, -1};
      end
      forget();
      counted_from = cycle;
      tracking = 1'b1;
      reason = "";
    endfunction

    function void untrack(longint s, string text);
      if (tracking) begin
        tracking = 1'b0;
        reason = $sformatf("select cycle %0d: %s", s, text);
      end
    endfunction

    function void take(int port, bit [LQID_W-1:0] lqid, bit bank, int kind, longint cycle);
      slot_lookup item;
      if (!tracking) begin
        return;
      end
      item = new();
      item.lqid = lqid;
      item.bank = bank;
      item.kind = kind;
      item.taken = cycle;
      queue[port].push(item);
    endfunction

    // an invalidation, which may hold both banks from first until it is done
    function void hold_start(longint first);
      hold_first.push_back(first);
      hold_last.push_back(OPEN);
    endfunction

    function void hold_end(longint last);
      foreach (hold_last[i]) begin
        if (hold_last[i] == OPEN) begin
          hold_last[i] = last;
        end
      end
    endfunction

    function bit inv_may_hold(longint s);
      foreach (hold_first[i]) begin
        if (s >= hold_first[i] && s <= hold_last[i]) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function void fill(bit bank, longint first, longint last);
      slot_fill item;
      if (!tracking) begin
        return;
      end
      item = new();
      item.bank = bank;
      item.first = first;
      item.last = last;
      fills.push_back(item);
    endfunction

    function bit fill_may_hold(bit bank, longint s);
      foreach (fills[i]) begin
        if (fills[i].bank == bank && s >= fills[i].first && s <= fills[i].last) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function byte view(int bank, longint s);
      return hold_view.exists(2 * s + bank) ? hold_view[2 * s + bank] : 8'd0;
    endfunction

    // seen and exposed cycles in the window of one fill
    function void fill_view(int index, output int seen, output int exposed);
      byte code;
      seen = 0;
      exposed = 0;
      for (longint s = fills[index].first; s <= fills[index].last; s++) begin
        code = view(fills[index].bank, s);
        seen += (code == HOLD_SEEN);
        exposed += (code == HOLD_EXPOSED);
      end
    endfunction

    function void setting(bit clear, bit value, longint first, longint last);
      slot_setting item;
      item = new();
      item.clear = clear;
      item.value = value;
      item.first = first;
      item.last = last;
      settings.push_back(item);
    endfunction

    // first candidate from the bank's next port on, or -1 while that port is not known
    function int round_robin(int bank, bit candidate[NUM_PORTS]);
      int port;
      if (next_port[bank] < 0) begin
        return -1;
      end
      for (int k = 0; k < NUM_PORTS; k++) begin
        port = (next_port[bank] + k) % NUM_PORTS;
        if (candidate[port]) begin
          return port;
        end
      end
      return -1;
    endfunction

    // Judge select cycle s = cycle - 3 from the answers seen in this cycle.
    function void step(longint cycle, bit valid[NUM_PORTS], bit [LQID_W-1:0] lqid[NUM_PORTS]);
      longint s;
      slot_lookup head[NUM_PORTS];
      bit replay[NUM_PORTS];
      bit answered[NUM_PORTS];
      bit candidate[NUM_BANKS][NUM_PORTS];
      int count[NUM_BANKS];
      int granted[NUM_BANKS];
      bit held[NUM_BANKS];
      bit passed[NUM_BANKS];
      bit free[NUM_BANKS];
      int winner;
      int unanswered;
      int pick;
      bit hold_may;
      s = cycle - 3;
      judged = s;
      if (!tracking) begin
        return;
      end

      // answers: the head selected in s, or a replay that took the port's slot
      for (int p = 0; p < NUM_PORTS; p++) begin
        head[p] = queue[p].head(s);
        answered[p] = valid[p] && head[p] != null && head[p].lqid == lqid[p];
        replay[p] = valid[p] && !answered[p];
      end

      for (int b = 0; b < NUM_BANKS; b++) begin
        count[b] = 0;
        granted[b] = -1;
        held[b] = 1'b0;
        for (int p = 0; p < NUM_PORTS; p++) begin
          candidate[b][p] = head[p] != null && head[p].bank == 1'(b) && !replay[p];
          if (candidate[b][p]) begin
            count[b]++;
          end
          if (head[p] != null && head[p].bank == 1'(b) && replay[p]) begin
            for (int q = 0; q < NUM_PORTS; q++) begin
              if (q != p && head[q] != null && head[q].bank == 1'(b) && !replay[q]) begin
                replay_saves++;
                break;
              end
            end
          end
        end
      end

      // grants
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (count[b] == 0) begin
          continue;
        end
        hold_may = inv_may_hold(s) || fill_may_hold(1'(b), s);
        winner = round_robin(b, candidate[b]);
        for (int p = 0; p < NUM_PORTS; p++) begin
          if (candidate[b][p] && answered[p]) begin
            if (granted[b] >= 0) begin
              untrack(s, $sformatf("bank %0d answered two heads", b));
              return;
            end
            granted[b] = p;
          end
        end
        if (granted[b] >= 0) begin
          if (winner >= 0 && winner != granted[b]) begin
            untrack(s, $sformatf("bank %0d served port %0d, where its round robin gives port %0d", b, granted[b],
                                 winner));
            return;
          end
        end else begin
          // A winner that hits would have answered, so either a miss was selected or the bank was held.
          unanswered = 0;
          pick = -1;
          for (int p = 0; p < NUM_PORTS; p++) begin
            if (candidate[b][p] && head[p].kind != SLOT_HIT) begin
              unanswered++;
              pick = p;
            end
          end
          if (winner >= 0) begin
            pick = (head[winner].kind == SLOT_HIT) ? -1 : winner;
          end else if (unanswered > 1) begin
            untrack(s, $sformatf("bank %0d answered nothing, and its round robin is not known", b));
            return;
          end
          if (pick < 0) begin
            held[b] = 1'b1;
          end else if (head[pick].kind != SLOT_MISS) begin
            untrack(s, $sformatf("bank %0d selected a lookup of unknown kind, which was not answered", b));
            return;
          end else if (hold_may) begin
            untrack(s, $sformatf("bank %0d may have been held when a miss was due", b));
            return;
          end else begin
            granted[b] = pick;
          end
        end

        if (held[b]) begin
          if (!inv_may_hold(s) && !fill_may_hold(1'(b), s)) begin
            untrack(s, $sformatf("bank %0d held with no fill or invalidation to hold it", b));
            return;
          end
        end else begin
          next_port[b] = (granted[b] + 1) % NUM_PORTS;
          queue[granted[b]].pop();
        end
      end

      // lost slot: one bank free while the other passed over a candidate
      for (int b = 0; b < NUM_BANKS; b++) begin
        passed[b] = !held[b] && count[b] >= 2;
        free[b] = !held[b] && granted[b] < 0;
      end
      if (s >= counted_from && ((free[0] && passed[1]) || (free[1] && passed[0]))) begin
        lost[s] = 1'b1;
      end

      // An unseen hold of a bank without candidates costs the count of this cycle.
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (fill_may_hold(1'(b), s)) begin
          if (inv_may_hold(s)) begin
            untrack(s, "a fill window meets an invalidation");
          end else if (held[b]) begin
            hold_view[2 * s + b] = HOLD_SEEN;
          end else if (count[b] == 0) begin
            hold_view[2 * s + b] = passed[1 - b] ? HOLD_EXPOSED : HOLD_HIDDEN;
          end
        end
      end
    endfunction

    // Counted lost slots for a read acting in one cycle of [read_first, read_last], as a range.
    // An event of cycle s reaches the counter in cycle s + 3, and CNT_EN or CLEAR[1] acting in
    // cycle x governs the events from x on. Each state below is 0 (not counted), 1 (either way)
    // or 2 (counted).
    function void expected(longint read_first, longint read_last, output int low, output int high);
      int state;
      longint first;
      longint last;
      int holds;
      low = 0;
      high = 0;
      foreach (lost[s]) begin
        state = (s <= read_first - 3) ? 2 : (s <= read_last - 3) ? 1 : 0;
        foreach (settings[i]) begin
          if (settings[i].clear) begin
            state = min_state(state, (s < settings[i].first) ? 0 : (s < settings[i].last) ? 1 : 2);
          end
        end
        state = min_state(state, enable_state(s));
        low += (state == 2);
        high += (state != 0);
      end

      // Each fill holds its bank in two cycles, and those that went unseen may each cost a count.
      // Fills whose windows overlap are judged together.
      for (int b = 0; b < NUM_BANKS; b++) begin
        first = -1;
        last = -1;
        holds = 0;
        foreach (fills[i]) begin
          if (fills[i].bank == 1'(b)) begin
            if (first >= 0 && fills[i].first > last) begin
              take_holds(b, first, last, holds, low, high);
              first = -1;
            end
            if (first < 0) begin
              first = fills[i].first;
              last = fills[i].last;
              holds = 0;
            end
            last = (fills[i].last > last) ? fills[i].last : last;
            holds += 2;
          end
        end
        if (first >= 0) begin
          take_holds(b, first, last, holds, low, high);
        end
      end
    endfunction

    // The view is taken once per cycle, because Verilator 5.046 was seen to drop counts here when
    // each sum called view() itself.
    function void take_holds(int bank, longint first, longint last, int holds, inout int low, inout int high);
      int seen;
      int exposed;
      int hidden;
      byte code;
      seen = 0;
      exposed = 0;
      hidden = 0;
      for (longint s = first; s <= last; s++) begin
        code = (s > judged) ? HOLD_HIDDEN : view(bank, s);
        seen += (code == HOLD_SEEN);
        exposed += (code == HOLD_EXPOSED);
        hidden += (code == HOLD_HIDDEN);
      end
      if (seen > holds) begin
        tracking = 1'b0;
        reason = $sformatf("bank %0d held in %0d cycles by %0d fills", bank, seen, holds / 2);
      end
      holds -= seen;
      low -= (holds < exposed) ? holds : exposed;
      if (holds > hidden) begin
        high -= holds - hidden;
      end
    endfunction

    function int min_state(int a, int b);
      return (a < b) ? a : b;
    endfunction

    function int enable_state(longint s);
      int value;
      int after;
      value = 2;
      foreach (settings[i]) begin
        if (!settings[i].clear) begin
          after = settings[i].value ? 2 : 0;
          if (s >= settings[i].last) begin
            value = after;
          end else if (s >= settings[i].first) begin
            value = (value == after) ? after : 1;
            break;
          end else begin
            break;
          end
        end
      end
      return value;
    endfunction

    function int count(longint first, longint last);
      int total;
      total = 0;
      foreach (lost[s]) begin
        if (s >= first && s <= last) begin
          total++;
        end
      end
      return total;
    endfunction
  endclass

endpackage
