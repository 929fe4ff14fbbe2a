// ======================================================================
// itp_bank_arbiter.sv   bank grants for prediction and BTB reads
// ======================================================================

module itp_bank_arbiter
  import itp_pkg::*;
(
  input  logic                    pred_request,
  input  logic [INDEX_BITS-1:0]   pred_index,
  input  logic                    btb0_active,
  input  logic [INDEX_BITS-1:0]   btb0_index,
  input  logic                    btb0_waited,
  input  logic                    btb1_active,
  input  logic [INDEX_BITS-1:0]   btb1_index,
  input  logic                    btb1_waited,
  input  logic                    btb1_longer,
  input  logic                    tables_busy,

  output logic [BANKS-1:0]        grant_pred,
  output logic [BANKS-1:0]        grant_btb0,
  output logic [BANKS-1:0]        grant_btb1,
  output logic                    btb0_win,
  output logic                    btb1_win
);

  logic [2:0] pred_bank;
  logic [2:0] btb0_bank;
  logic [2:0] btb1_bank;
  logic       btb0_clear;
  logic       btb1_clear;
  logic       ports_collide;
  logic       btb1_first;

  assign pred_bank = pred_index[10:8];
  assign btb0_bank = btb0_index[10:8];
  assign btb1_bank = btb1_index[10:8];

  // A BTB read that meets the prediction on its row shares the read
  assign btb0_clear = btb0_active & ~tables_busy
                    & ~(pred_request & (btb0_bank == pred_bank) & (btb0_index[7:0] != pred_index[7:0]));
  assign btb1_clear = btb1_active & ~tables_busy
                    & ~(pred_request & (btb1_bank == pred_bank) & (btb1_index[7:0] != pred_index[7:0]));

  // Between the ports: the one that has waited longer, then btb0
  assign ports_collide = (btb0_bank == btb1_bank) & (btb0_index[7:0] != btb1_index[7:0]);
  assign btb1_first    = btb1_waited & (~btb0_waited | btb1_longer);

  assign btb0_win = btb0_clear & ~(btb1_clear & ports_collide & btb1_first);
  assign btb1_win = btb1_clear & ~(btb0_clear & ports_collide & ~btb1_first);

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      grant_pred[b] = pred_request & ~tables_busy & (pred_bank == 3'(b));
      grant_btb0[b] = btb0_win & (btb0_bank == 3'(b));
      grant_btb1[b] = btb1_win & (btb1_bank == 3'(b));
    end
  end

endmodule
