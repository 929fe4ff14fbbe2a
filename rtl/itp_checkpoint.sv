// ======================================================================
// itp_checkpoint.sv   one history checkpoint with its leaf gate
// ======================================================================

module itp_checkpoint
  import itp_pkg::*;
#(
  parameter bit CLEAR_ON_RESET = 1'b0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        write,
  input  checkpoint_t write_data,
  output checkpoint_t data
);

  logic gated_clk;

  itp_clock_gate u_gate (
    .clk       (clk),
    .enable    (write | reset),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // The slots just before the ring's reset position hold the reset
  // history, because the first predictions after reset hash them.
  always_ff @(posedge gated_clk) begin
    if (CLEAR_ON_RESET && reset) begin
      data <= '0;
    end else begin
      data <= write_data;
    end
  end

endmodule
