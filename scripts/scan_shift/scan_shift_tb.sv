// ======================================================================
// scan_shift_tb.sv   shift-mode flush through every scan chain
// ======================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS    = 9;
  localparam real PERIOD_NS = 10.0;

  // ======================================================================
  // Ports
  // ======================================================================

  logic              clk;
  logic              pclk;
  logic              rst_n;
  logic              presetn;
  logic              scan_en;
  logic [8:0]        scan_in;
  logic [8:0]        scan_out;

  logic [1:0]        fetch_req_ready;
  logic              fetch_rsp_valid;
  logic              fetch_rsp_hit;
  logic [47:0]       fetch_rsp_target;
  logic [4:0]        fetch_rsp_ckpt;
  logic              btb0_req_ready;
  logic              btb0_rsp_valid;
  logic [47:0]       btb0_rsp_target;
  logic              btb1_req_ready;
  logic              btb1_rsp_valid;
  logic [47:0]       btb1_rsp_target;
  logic              upd_credit;
  logic [31:0]       apb_prdata;
  logic              apb_pready;
  logic              apb_pslverr;

  // Functional inputs are held at zero, since shift never reads them.
  hortensia_itp dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .pclk             (pclk),
    .presetn          (presetn),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .fetch_req_valid  (1'b0),
    .fetch_req_ready  (fetch_req_ready),
    .fetch_req_thread (1'b0),
    .fetch_req_pc     (48'd0),
    .fetch_rsp_valid  (fetch_rsp_valid),
    .fetch_rsp_ready  (1'b0),
    .fetch_rsp_hit    (fetch_rsp_hit),
    .fetch_rsp_target (fetch_rsp_target),
    .fetch_rsp_ckpt   (fetch_rsp_ckpt),
    .btb0_req_valid   (1'b0),
    .btb0_req_ready   (btb0_req_ready),
    .btb0_req_index   (11'd0),
    .btb0_rsp_valid   (btb0_rsp_valid),
    .btb0_rsp_target  (btb0_rsp_target),
    .btb1_req_valid   (1'b0),
    .btb1_req_ready   (btb1_req_ready),
    .btb1_req_index   (11'd0),
    .btb1_rsp_valid   (btb1_rsp_valid),
    .btb1_rsp_target  (btb1_rsp_target),
    .upd_valid        (1'b0),
    .upd_thread       (1'b0),
    .upd_ckpt         (5'd0),
    .upd_mispredict   (1'b0),
    .upd_pc           (48'd0),
    .upd_target       (48'd0),
    .upd_credit       (upd_credit),
    .apb_psel         (1'b0),
    .apb_penable      (1'b0),
    .apb_pwrite       (1'b0),
    .apb_paddr        (12'd0),
    .apb_pwdata       (32'd0),
    .apb_pstrb        (4'd0),
    .apb_pprot        (3'd0),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr)
  );

  // ======================================================================
  // Clocks
  // ======================================================================

  // Both clocks run in phase at the shift period.
  initial begin
    clk  = 1'b0;
    pclk = 1'b0;
    forever begin
      #(PERIOD_NS / 2);
      clk  = ~clk;
      pclk = ~pclk;
    end
  end

  // ======================================================================
  // Chains
  // ======================================================================

  int length [CHAINS];
  bit invert [CHAINS];
  int longest;
  int cycles;

  // Each chain gets its own pseudo-random stream, so that a crossed or
  // shortened chain can't match.
  bit [31:0] state [CHAINS];
  bit        pattern [CHAINS][$];

  function automatic bit next_bit(int chain);
    state[chain] = {state[chain][30:0], state[chain][31] ^ state[chain][21] ^ state[chain][1] ^ state[chain][0]};
    return state[chain][0];
  endfunction

  // ======================================================================
  // Flush
  // ======================================================================

  int checked    [CHAINS];
  int mismatches [CHAINS];
  int failed;

  initial begin
    int count;
    int value;

    if (!$value$plusargs("chains=%d", count) || count != CHAINS)
      $fatal(1, "SCAN SHIFT FAIL: +chains=%0d expected", CHAINS);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), value) || value < 1)
        $fatal(1, "SCAN SHIFT FAIL: no length for chain %0d", chain);
      length[chain] = value;
      if (!$value$plusargs($sformatf("chain_invert_%0d=%%d", chain), value))
        $fatal(1, "SCAN SHIFT FAIL: no output polarity for chain %0d", chain);
      invert[chain] = bit'(value);
      if (length[chain] > longest)
        longest = length[chain];
      state[chain] = 32'h1234_5678 + 32'(chain) * 32'h0101_0101;
    end

    // Every chain is filled once from unknown and then flushed once more
    // in full, so each of its flops is seen at the output.
    cycles = 2 * longest + 16;

    rst_n   = 1'b1;
    presetn = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain].push_back(next_bit(chain));
        scan_in[chain] = pattern[chain][cycle];
      end

      @(posedge clk);
      #(PERIOD_NS / 4);

      // After edge k the output holds the bit driven before edge k-L+1.
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        source = cycle - length[chain] + 1;
        if (source < 0)
          continue;
        checked[chain]++;
        if (scan_out[chain] !== (pattern[chain][source] ^ invert[chain])) begin
          if (mismatches[chain] < 3)
            $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                     pattern[chain][source] ^ invert[chain]);
          mismatches[chain]++;
        end
      end
    end

    // ====================================================================
    // Result
    // ====================================================================

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d  %5d flops  %5d bits checked  %5d mismatches", chain, length[chain], checked[chain],
               mismatches[chain]);
      if (mismatches[chain] != 0 || checked[chain] < longest)
        failed++;
    end
    if (failed == 0)
      $display("SCAN SHIFT PASS: %0d chains, %0d shift cycles at %0.1f ns", CHAINS, cycles, PERIOD_NS);
    else
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
