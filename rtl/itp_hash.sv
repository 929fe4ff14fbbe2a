// ======================================================================
// itp_hash.sv   set and tag hash of a fetch request
// ======================================================================

module itp_hash
  import itp_pkg::*;
(
  input  logic [HISTORY_BITS-1:0] history,
  input  logic [ADDR_BITS-1:0]    pc,
  output folds_t                  folds,
  output logic [SET_BITS-1:0]     set,
  output logic [TAG_BITS-1:0]     tag
);

  assign folds = history_folds(history);
  assign set   = hash_set(pc, folds);
  assign tag   = hash_tag(pc, folds);

endmodule
