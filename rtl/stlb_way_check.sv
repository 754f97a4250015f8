// Tag compare and parity check of one STLB way, placed at its macro
module stlb_way_check
  import stlb_pkg::*;
(
  input  logic [127:0]      entry_word,
  input  logic [26:0]       key_tag,
  input  logic [ASID_W-1:0] key_asid,
  output logic              entry_valid,
  output logic              parity_error,
  output logic              hit
);

  stlb_entry_t entry;
  logic tag_equal;
  logic tag_match;
  logic asid_equal;
  logic tag_parity_bad;
  logic data_parity_bad;

  assign entry = stlb_entry_t'(entry_word);

  // compare
  assign tag_equal = entry.tag == key_tag;
  assign asid_equal = entry.asid == key_asid;
  assign entry_valid = entry.valid;
  assign tag_match = entry.valid & tag_equal & asid_equal;

  // parity, in parallel with the compare
  assign tag_parity_bad = entry_tag_parity(entry) ^ entry.parity_tag;
  assign data_parity_bad = entry_data_parity(entry) ^ entry.parity_data;
  assign parity_error = tag_parity_bad | data_parity_bad;

  assign hit = tag_match & ~parity_error;

endmodule
