// ======================================================================
// itp_scheduler.sv   slot and bubble placement at F0
// ======================================================================

module itp_scheduler
  import itp_pkg::*;
(
  input  logic       clk,
  input  logic       reset,

  input  logic       write_due,
  input  logic       read_ready,
  input  logic       sweep_busy,
  input  logic [1:0] bubble_request,

  output logic       issue,
  output logic       slot_next
);

  logic [1:0] pending [2];
  logic [1:0] wanted;
  logic [1:0] place;
  logic       last_owner;

  // ====================================================================
  // Decision for the next F0
  // ====================================================================

  // A write slot is due exactly five cycles after its read slot and
  // never moves, so it goes first.
  assign wanted[0] = (pending[0] != 2'd0) | bubble_request[0];
  assign wanted[1] = (pending[1] != 2'd0) | bubble_request[1];
  assign place[0] = ~write_due & wanted[0] & (~wanted[1] | last_owner);
  assign place[1] = ~write_due & wanted[1] & ~place[0];

  assign issue     = ~write_due & ~(|wanted) & read_ready & ~sweep_busy;
  assign slot_next = write_due | (|wanted) | issue;

  // ====================================================================
  // Bubble requests
  // ====================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      pending[0] <= '0;
      pending[1] <= '0;
      last_owner <= 1'b0;
    end else begin
      pending[0] <= pending[0] + 2'(bubble_request[0]) - 2'(place[0]);
      pending[1] <= pending[1] + 2'(bubble_request[1]) - 2'(place[1]);
      if (|place) begin
        last_owner <= place[1];
      end
    end
  end

endmodule
