// ======================================================================
// itp_barrier_cut.sv   ECO B logic cut at existing registers
// ======================================================================

module itp_barrier_cut (
  input  logic       pclk,
  input  logic       preset_active,
  input  logic       apb_psel,
  input  logic       apb_pwrite,
  input  logic [9:0] apb_word,
  input  logic [1:0] apb_pwdata,
  input  logic       apb_pstrb,
  input  logic       apb_pprot,
  input  logic       pending_n,
  input  logic       pready_n,
  output logic [3:0] read_bits,

  input  logic       clk,
  input  logic       reset,
  input  logic [3:0] outstanding_n,
  input  logic       rsp_valid_n,
  input  logic       rsp_ready,
  input  logic       f2_thread_n,
  input  logic       f3_hit_in,
  output logic       f3_hit_out
);

  // ====================================================================
  // pclk side
  // ====================================================================

  logic       start;
  logic       barrier_word;
  logic [1:0] barrier_control;
  logic [1:0] active_stage1;
  logic [1:0] active_stage2;

  assign start        = apb_psel & pending_n & pready_n;
  assign barrier_word = (apb_word == 10'h002);

  always_ff @(posedge pclk) begin
    if (preset_active) begin
      barrier_control <= '0;
    end else if (start & barrier_word & apb_pwrite & apb_pprot & apb_pstrb) begin
      barrier_control <= apb_pwdata;
    end
  end

  always_ff @(posedge pclk) begin
    active_stage1 <= drained;
    active_stage2 <= active_stage1;
  end

  // Bits 0, 1, 8 and 9 of the read data register, ORed into its input
  assign read_bits = {active_stage2, barrier_control}
                   & {4{~preset_active & start & barrier_word & ~apb_pwrite}};

  // ====================================================================
  // clk side
  // ====================================================================

  logic [1:0]      barrier_stage1;
  logic [1:0]      barrier;
  logic [1:0]      barrier_seen;
  logic [1:0][3:0] remaining;
  logic [1:0]      drained;
  logic [3:0]      outstanding;
  logic            pop;
  logic            popped;

  always_ff @(posedge clk) begin
    barrier_stage1 <= barrier_control;
    barrier        <= barrier_stage1;
  end

  assign outstanding = ~outstanding_n;
  assign pop         = ~rsp_valid_n & rsp_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      popped       <= 1'b0;
      barrier_seen <= '0;
      remaining    <= '0;
      drained      <= '0;
    end else begin
      popped <= pop;
      for (int t = 0; t < 2; t++) begin
        barrier_seen[t] <= barrier[t];
        if (barrier[t] & ~barrier_seen[t]) begin
          remaining[t] <= outstanding;
        end else if (popped & (remaining[t] != 4'd0)) begin
          remaining[t] <= remaining[t] - 4'd1;
        end
        drained[t] <= barrier_seen[t] & (remaining[t] == 4'd0);
      end
    end
  end

  assign f3_hit_out = f3_hit_in & ~(f2_thread_n ? barrier[0] : barrier[1]);

endmodule
