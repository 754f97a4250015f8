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

endpackage
