// ======================================================================
// itp_sweep.sv   table sweep after reset and on INVALIDATE
// ======================================================================

module itp_sweep
  import itp_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  invalidate,
  input  logic                  drained,
  output logic                  sweep_active,
  output logic [ROW_BITS-1:0]   sweep_row,
  output logic                  sweep_busy,
  output logic                  sweep_busy_next,
  output logic                  credits_release
);

  logic waiting;
  logic first;
  logic last_row;
  logic start;
  logic active_next;
  logic waiting_next;

  assign last_row        = (sweep_row == 8'hFF);
  assign start           = waiting & drained & ~sweep_active;
  assign active_next     = sweep_active ? ~last_row : start;
  assign waiting_next    = (waiting | invalidate) & ~start;
  assign sweep_busy      = sweep_active | waiting;
  assign sweep_busy_next = active_next | waiting_next;

  // The branch unit gets its credits only after the sweep that follows reset
  assign credits_release = sweep_active & last_row & first;

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_active <= 1'b1;
      waiting      <= 1'b0;
      first        <= 1'b1;
      sweep_row    <= '0;
    end else begin
      sweep_active <= active_next;
      waiting      <= waiting_next;
      if (sweep_active) begin
        sweep_row <= sweep_row + 1'b1;
      end
      if (credits_release) begin
        first <= 1'b0;
      end
    end
  end

endmodule
