// ======================================================================
// itp_status_regs.sv   clk-domain status, command and event counters
// ======================================================================

module itp_status_regs (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        scan_en,
  input  logic        request_sync,
  input  logic [3:0]  request_word,
  input  logic        request_invalidate,
  input  logic        request_clear,
  output logic        acknowledge,
  output logic [31:0] read_hold,
  output logic        invalidate,
  input  logic        sweep_busy,
  input  logic [5:0]  event_pulse
);

  localparam logic [3:0] STATUS_WORD      = 4'h3;
  localparam logic [3:0] PREDICTIONS_WORD = 4'h4;
  localparam logic [3:0] HITS_WORD        = 4'h5;
  localparam logic [3:0] MISPREDICTS_WORD = 4'h6;
  localparam logic [3:0] ALLOCATIONS_WORD = 4'h7;
  localparam logic [3:0] ALLOC_FAILS_WORD = 4'h8;
  localparam logic [3:0] DROPPED_WORD     = 4'h9;

  localparam int PREDICTION  = 0;
  localparam int HIT         = 1;
  localparam int MISPREDICT  = 2;
  localparam int ALLOCATION  = 3;
  localparam int ALLOC_FAIL  = 4;
  localparam int DROPPED     = 5;

  // ----------------------------------------------------------------------
  // Handshake
  // ----------------------------------------------------------------------

  logic [3:0] access_word;
  logic       access_invalidate;
  logic       access_clear;
  logic       access_valid;

  // Capture on the synchronized request, because the pclk side holds
  // these fields until the request drops.
  always_ff @(posedge clk) begin
    if (request_sync) begin
      access_word       <= request_word;
      access_invalidate <= request_invalidate;
      access_clear      <= request_clear;
    end
  end

  // Drop the acknowledge on the falling request alone, which also ends a
  // handshake that presetn cut short.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      access_valid <= 1'b0;
      acknowledge  <= 1'b0;
    end else begin
      access_valid <= request_sync & ~acknowledge & ~access_valid;
      acknowledge  <= access_valid | (acknowledge & request_sync);
    end
  end

  // ----------------------------------------------------------------------
  // Event counters
  // ----------------------------------------------------------------------

  logic [5:0]       event_pending;
  logic             count_enable;
  logic             count_clk;
  logic [5:0][31:0] event_count;

  // Event pulses on the ungated clock
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      event_pending <= '0;
    end else begin
      event_pending <= event_pulse;
    end
  end

  // Counter clock gate
  assign count_enable = (|event_pending) | ~rst_sync_n;

  itp_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (count_enable),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk) begin
    for (int i = 0; i < 6; i++) begin
      if (!rst_sync_n) begin
        event_count[i] <= '0;
      end else begin
        event_count[i] <= event_count[i] + 32'(event_pending[i]);
      end
    end
  end

  // ----------------------------------------------------------------------
  // Status and command
  // ----------------------------------------------------------------------

  logic update_error;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      update_error <= 1'b0;
      invalidate   <= 1'b0;
    end else begin
      update_error <= event_pending[DROPPED] | (update_error & ~(access_valid & access_clear));
      invalidate   <= access_valid & access_invalidate;
    end
  end

  // ----------------------------------------------------------------------
  // Read hold register
  // ----------------------------------------------------------------------

  logic [31:0] read_value;
  logic        hold_clk;

  always_comb begin
    case (access_word)
      STATUS_WORD:      read_value = {30'b0, update_error, sweep_busy};
      PREDICTIONS_WORD: read_value = event_count[PREDICTION];
      HITS_WORD:        read_value = event_count[HIT];
      MISPREDICTS_WORD: read_value = event_count[MISPREDICT];
      ALLOCATIONS_WORD: read_value = event_count[ALLOCATION];
      ALLOC_FAILS_WORD: read_value = event_count[ALLOC_FAIL];
      DROPPED_WORD:     read_value = event_count[DROPPED];
      default:          read_value = '0;
    endcase
  end

  // No reset term on this enable, because the hold register has no reset.
  itp_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (access_valid),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    read_hold <= read_value;
  end

endmodule
