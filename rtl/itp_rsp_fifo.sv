// ======================================================================
// itp_rsp_fifo.sv   fetch response FIFO with registered head
// ======================================================================

module itp_rsp_fifo
  import itp_pkg::*;
(
  input  logic                 clk,
  input  logic                 fetch_clk,
  input  logic                 reset,
  input  logic                 scan_en,

  input  logic                 push,
  input  logic                 push_hit,
  input  logic [ADDR_BITS-1:0] push_target,
  input  logic [CKPT_BITS-1:0] push_ckpt,

  input  logic                 rsp_ready,
  output logic                 rsp_valid,
  output logic                 rsp_hit,
  output logic [ADDR_BITS-1:0] rsp_target,
  output logic [CKPT_BITS-1:0] rsp_ckpt,
  output logic                 busy
);

  // The head register counts as one of the eight places
  localparam int STORAGE = 7;

  typedef struct packed {
    logic                 hit;
    logic [ADDR_BITS-1:0] target;
    logic [CKPT_BITS-1:0] ckpt;
  } response_t;

  response_t   incoming;
  response_t   entries [STORAGE];
  response_t   oldest;
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [2:0]  stored;
  logic        pop;
  logic        head_free;
  logic        from_storage;
  logic        from_push;
  logic        store_push;

  assign incoming.hit    = push_hit;
  assign incoming.target = push_target;
  assign incoming.ckpt   = push_ckpt;

  assign pop          = rsp_valid & rsp_ready;
  assign head_free    = ~rsp_valid | pop;
  assign from_storage = head_free & (stored != 3'd0);
  assign from_push    = head_free & (stored == 3'd0) & push;
  assign store_push   = push & ~from_push;
  assign busy         = rsp_valid | (stored != 3'd0);

  function automatic logic [2:0] advance(input logic [2:0] pointer);
    return (pointer == 3'(STORAGE - 1)) ? 3'd0 : pointer + 1'b1;
  endfunction

  // ====================================================================
  // Storage
  // ====================================================================

  for (genvar k = 0; k < STORAGE; k++) begin : g_entry
    logic gated_clk;

    itp_clock_gate u_gate (
      .clk       (fetch_clk),
      .enable    ((store_push & (write_pointer == 3'(k))) | reset),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    response_t value;

    always_ff @(posedge gated_clk) begin
      value <= incoming;
    end

    assign entries[k] = value;
  end

  always_ff @(posedge fetch_clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
    end else begin
      if (store_push) begin
        write_pointer <= advance(write_pointer);
      end
      if (from_storage) begin
        read_pointer <= advance(read_pointer);
      end
      stored <= stored + 3'(store_push) - 3'(from_storage);
    end
  end

  // ====================================================================
  // Head register
  // ====================================================================

  // Pointer code 7 is unused and selects zero rather than reading past the array
  always_comb begin
    oldest = '0;
    for (int k = 0; k < STORAGE; k++) begin
      if (read_pointer == 3'(k)) begin
        oldest = entries[k];
      end
    end
  end

  logic      head_clk;
  response_t head;

  itp_clock_gate u_head_gate (
    .clk       (fetch_clk),
    .enable    (from_storage | from_push | reset),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (reset) begin
      head.hit <= 1'b0;
    end else if (from_storage) begin
      head <= oldest;
    end else begin
      head <= incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_valid <= 1'b0;
    end else if (head_free) begin
      rsp_valid <= from_storage | from_push;
    end
  end

  assign rsp_hit    = head.hit;
  assign rsp_target = head.target;
  assign rsp_ckpt   = head.ckpt;

endmodule
