// ======================================================================
// itp_btb_port.sv   BTB read port, intake B0 to response B3
// ======================================================================

module itp_btb_port
  import itp_pkg::*;
#(
  parameter bit SECOND = 1'b0
) (
  input  logic                    clk,
  input  logic                    btb_clk,
  input  logic                    reset,
  input  logic                    scan_en,

  input  logic                    req_valid,
  output logic                    req_ready,
  input  logic [INDEX_BITS-1:0]   req_index,
  output logic                    rsp_valid,
  output logic [ADDR_BITS-1:0]    rsp_target,

  output logic                    active,
  output logic [INDEX_BITS-1:0]   active_index,
  output logic                    waited,
  input  logic                    win,
  input  logic [ADDR_BITS-1:0]    read_target,

  input  logic                    slot_ahead,
  input  logic                    sweep_busy_next,
  input  logic                    next_hit,
  input  logic [2:0]              pred_next_bank,
  input  logic                    other_next_valid,
  input  logic                    other_wait_next,
  input  logic [2:0]              other_next_bank,
  output logic                    next_valid,
  output logic                    wait_next,
  output logic [2:0]              next_bank,

  output logic                    bubble_request,
  output logic                    busy
);

  logic                  accept;
  logic                  in_valid;
  logic [INDEX_BITS-1:0] in_index;
  logic                  wait_valid;
  logic [INDEX_BITS-1:0] wait_index;
  logic                  lost_once;
  logic                  bubble_asked;
  logic                  in_bubble;
  logic                  second_due;
  logic                  first_bubble;
  logic                  read_valid;
  logic                  likely_conflict;

  assign accept       = req_valid & req_ready;
  assign active       = wait_valid | in_valid;
  assign active_index = wait_valid ? wait_index : in_index;
  assign waited       = wait_valid;

  // ====================================================================
  // B0 intake
  // ====================================================================

  logic intake_clk;

  itp_clock_gate u_intake_gate (
    .clk       (clk),
    .enable    (req_valid | reset),
    .scan_en   (scan_en),
    .gated_clk (intake_clk)
  );

  always_ff @(posedge intake_clk) begin
    if (~in_valid | ~wait_valid) begin
      in_index <= req_index;
    end
  end

  // ====================================================================
  // B1 wait register
  // ====================================================================

  logic wait_clk;
  logic park;

  assign park = in_valid & ~wait_valid & ~win;

  itp_clock_gate u_wait_gate (
    .clk       (btb_clk),
    .enable    (park | reset),
    .scan_en   (scan_en),
    .gated_clk (wait_clk)
  );

  always_ff @(posedge wait_clk) begin
    wait_index <= in_index;
  end

  assign wait_next = wait_valid ? ~win : park;

  // A read that loses twice asks for a bubble. A read queued behind it
  // gets its own bubble one cycle later, because it cannot win before
  // the first one has.
  assign first_bubble   = wait_valid & ~win & lost_once & ~bubble_asked;
  assign bubble_request = first_bubble | second_due;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid     <= 1'b0;
      wait_valid   <= 1'b0;
      lost_once    <= 1'b0;
      bubble_asked <= 1'b0;
      in_bubble    <= 1'b0;
      second_due   <= 1'b0;
      read_valid   <= 1'b0;
    end else begin
      wait_valid <= wait_next;
      read_valid <= active & win;
      second_due <= first_bubble & in_valid & ~in_bubble;
      if (wait_valid) begin
        if (win) begin
          lost_once    <= 1'b0;
          bubble_asked <= 1'b0;
        end else begin
          lost_once    <= 1'b1;
          bubble_asked <= bubble_asked | first_bubble;
        end
        if (second_due) begin
          in_bubble <= 1'b1;
        end
      end else begin
        in_valid  <= accept;
        in_bubble <= 1'b0;
        if (park) begin
          lost_once    <= 1'b1;
          bubble_asked <= in_bubble;
        end
      end
    end
  end

  // ====================================================================
  // B3 response
  // ====================================================================

  logic response_clk;

  itp_clock_gate u_response_gate (
    .clk       (btb_clk),
    .enable    (read_valid | reset),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    rsp_target <= read_target;
  end

  // ====================================================================
  // Ready
  // ====================================================================

  // Ready drops when the read that is active next cycle will meet the
  // prediction now in F2 on its bank, or a read of the other port that
  // goes first. A second read queued behind a losing one would miss the
  // wait bound.
  logic       fresh_valid;
  logic [2:0] fresh_bank;

  assign fresh_valid     = wait_valid ? in_valid : accept;
  assign fresh_bank      = wait_valid ? in_index[10:8] : req_index[10:8];
  assign next_valid      = wait_next | fresh_valid;
  assign next_bank       = wait_next ? active_index[10:8] : fresh_bank;
  assign likely_conflict = fresh_valid & ((next_hit & (fresh_bank == pred_next_bank))
                                        | (other_next_valid & (other_next_bank == fresh_bank)
                                           & (other_wait_next | SECOND)));

  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_valid <= 1'b0;
      req_ready <= 1'b0;
    end else begin
      rsp_valid <= read_valid;
      req_ready <= ~wait_next & ~slot_ahead & ~sweep_busy_next & ~likely_conflict;
    end
  end

  assign busy = in_valid | wait_valid | read_valid;

endmodule
