// ======================================================================
// itp_update_queue.sv   sixteen-entry training queue
// ======================================================================

module itp_update_queue
  import itp_pkg::*;
(
  input  logic                    clk,
  input  logic                    update_clk,
  input  logic                    reset,
  input  logic                    scan_en,

  input  logic                    push,
  input  logic [ADDR_BITS-1:0]    push_target,
  input  logic [SET_BITS-1:0]     push_set,
  input  logic [TAG_BITS-1:0]     push_tag,

  input  logic                    pop,
  output logic                    head_valid,
  output logic [ADDR_BITS-1:0]    head_target,
  output logic [SET_BITS-1:0]     head_set,
  output logic [TAG_BITS-1:0]     head_tag
);

  typedef struct packed {
    logic [ADDR_BITS-1:0] target;
    logic [SET_BITS-1:0]  set;
    logic [TAG_BITS-1:0]  tag;
  } queue_entry_t;

  queue_entry_t incoming;
  queue_entry_t entries [QUEUE_DEPTH];
  queue_entry_t head;
  logic [3:0]   write_pointer;
  logic [3:0]   read_pointer;
  logic [4:0]   count;

  assign incoming.target = push_target;
  assign incoming.set    = push_set;
  assign incoming.tag    = push_tag;

  // ====================================================================
  // Entries
  // ====================================================================

  for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : g_entry
    logic gated_clk;

    itp_clock_gate u_gate (
      .clk       (update_clk),
      .enable    ((push & (write_pointer == 4'(k))) | reset),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    queue_entry_t value;

    always_ff @(posedge gated_clk) begin
      value <= incoming;
    end

    assign entries[k] = value;
  end

  // ====================================================================
  // Pointers
  // ====================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + 5'(push) - 5'(pop);
    end
  end

  always_comb begin
    head = '0;
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      head = head | (entries[k] & {$bits(queue_entry_t){read_pointer == 4'(k)}});
    end
  end

  assign head_valid  = (count != 5'd0);
  assign head_target = head.target;
  assign head_set    = head.set;
  assign head_tag    = head.tag;

endmodule
