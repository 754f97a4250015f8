// Seaside-STLB shared sizes, encodings and entry layouts
package stlb_pkg;

  // address and identifier widths
  localparam int VPN_W = 36;
  localparam int ASID_W = 16;
  localparam int LQID_W = 8;
  localparam int PPN_W = 40;
  localparam int ATTR_W = 8;
  localparam int PA_W = 52;

  // array sizes
  localparam int NUM_PORTS = 3;
  localparam int NUM_BANKS = 2;
  localparam int NUM_WAYS = 4;
  localparam int NUM_SETS = 256;
  localparam int SET_W = 8;
  localparam int NUM_PARKED = 32;
  localparam int PARKED_W = 5;
  localparam int AXI_IDS = 8;
  localparam int AXI_ID_W = 3;

  // walk cache: levels 4, 3 and 2 of the table, two ways of 128 sets each
  localparam int WC_LEVELS = 3;
  localparam int WC_WAYS = 2;
  localparam int WC_SETS = 128;
  localparam int WC_SET_W = 7;

  // page sizes
  localparam logic [1:0] PAGE_4K = 2'd0;
  localparam logic [1:0] PAGE_2M = 2'd1;
  localparam logic [1:0] PAGE_1G = 2'd2;

  // attribute bits of a response, taken from the leaf PTE
  localparam int ATTR_RW = 0;
  localparam int ATTR_US = 1;
  localparam int ATTR_PWT = 2;
  localparam int ATTR_PCD = 3;
  localparam int ATTR_A = 4;
  localparam int ATTR_D = 5;
  localparam int ATTR_G = 6;
  localparam int ATTR_NX = 7;

  // PTE fields
  localparam int PTE_P = 0;
  localparam int PTE_RW = 1;
  localparam int PTE_US = 2;
  localparam int PTE_PWT = 3;
  localparam int PTE_PCD = 4;
  localparam int PTE_A = 5;
  localparam int PTE_D = 6;
  localparam int PTE_PS = 7;
  localparam int PTE_G = 8;
  localparam int PTE_NX = 63;

  // STLB entry, one 128-bit word of a way macro
  typedef struct packed {
    logic [31:0] spare;
    logic parity_data;
    logic parity_tag;
    logic [ATTR_W-1:0] attr;
    logic [PPN_W-1:0] ppn;
    logic [1:0] size;
    logic valid;
    logic [ASID_W-1:0] asid;
    logic [26:0] tag;
  } stlb_entry_t;

  function automatic logic entry_tag_parity(stlb_entry_t entry);
    return ^{entry.tag, entry.asid, entry.valid, entry.size};
  endfunction

  function automatic logic entry_data_parity(stlb_entry_t entry);
    return ^{entry.ppn, entry.attr};
  endfunction

  // the load-queue ID a is older than b
  function automatic logic lqid_older(logic [LQID_W-1:0] a, logic [LQID_W-1:0] b);
    logic [LQID_W-1:0] distance;
    distance = b - a;
    return (distance != '0) && !distance[LQID_W-1];
  endfunction

  // a load with ID id is dropped by a flush from ID flush_id
  function automatic logic lqid_flushed(logic [LQID_W-1:0] id, logic [LQID_W-1:0] flush_id);
    logic [LQID_W-1:0] distance;
    distance = id - flush_id;
    return !distance[LQID_W-1];
  endfunction

endpackage
