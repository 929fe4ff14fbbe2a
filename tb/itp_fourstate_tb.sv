// ======================================================================
// itp_fourstate_tb.sv   four-state check of outputs after reset
// ======================================================================

`timescale 1ns/1ps

module itp_fourstate_tb;

  // ------------------------------------------------------------------
  // Clocks and ports
  // ------------------------------------------------------------------

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n;
  logic        presetn;
  logic        scan_en;
  logic [8:0]  scan_in;
  logic [8:0]  scan_out;

  logic        fetch_req_valid;
  logic [1:0]  fetch_req_ready;
  logic        fetch_req_thread;
  logic [47:0] fetch_req_pc;
  logic        fetch_rsp_valid;
  logic        fetch_rsp_ready;
  logic        fetch_rsp_hit;
  logic [47:0] fetch_rsp_target;
  logic [4:0]  fetch_rsp_ckpt;

  logic        btb0_req_valid;
  logic        btb0_req_ready;
  logic [10:0] btb0_req_index;
  logic        btb0_rsp_valid;
  logic [47:0] btb0_rsp_target;
  logic        btb1_req_valid;
  logic        btb1_req_ready;
  logic [10:0] btb1_req_index;
  logic        btb1_rsp_valid;
  logic [47:0] btb1_rsp_target;

  logic        upd_valid;
  logic        upd_thread;
  logic [4:0]  upd_ckpt;
  logic        upd_mispredict;
  logic [47:0] upd_pc;
  logic [47:0] upd_target;
  logic        upd_credit;

  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [3:0]  apb_pstrb;
  logic [2:0]  apb_pprot;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  hortensia_itp dut (.*);

  always #0.588 clk = ~clk;
  always #5.0 pclk = ~pclk;

  // ------------------------------------------------------------------
  // Control outputs that must be known once reset has acted
  // ------------------------------------------------------------------

  logic checking = 1'b0;
  int   failures = 0;

  wire [10:0] control = {fetch_req_ready, fetch_rsp_valid, btb0_req_ready, btb0_rsp_valid,
                         btb1_req_ready, btb1_rsp_valid, upd_credit, apb_pready, apb_pslverr,
                         scan_out[0]};

  always @(negedge clk) begin
    if (checking && $isunknown(control)) begin
      failures++;
      if (failures <= 10)
        $error("unknown control output at %0t: %b", $realtime, control);
    end
    if (checking && fetch_rsp_valid && $isunknown({fetch_rsp_hit, fetch_rsp_ckpt})) begin
      failures++;
      $error("unknown fetch response at %0t: hit %b ckpt %b", $realtime, fetch_rsp_hit, fetch_rsp_ckpt);
    end
  end

  // ------------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------------

  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    fetch_req_valid = 1'b0;
    fetch_req_thread = 1'b0;
    fetch_req_pc = '0;
    fetch_rsp_ready = 1'b1;
    btb0_req_valid = 1'b0;
    btb0_req_index = '0;
    btb1_req_valid = 1'b0;
    btb1_req_index = '0;
    upd_valid = 1'b0;
    upd_thread = 1'b0;
    upd_ckpt = '0;
    upd_mispredict = 1'b0;
    upd_pc = '0;
    upd_target = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_pstrb = '0;
    apb_pprot = '0;

    repeat (30) @(posedge pclk);
    #1;
    rst_n = 1'b1;
    presetn = 1'b1;

    // Reset synchronizers settle within a few edges of each clock.
    repeat (2) @(posedge pclk);
    checking = 1'b1;

    // Sweep and credits
    repeat (400) @(posedge clk);

    // One request per thread and one read per BTB port
    for (int thread = 0; thread < 2; thread++) begin
      @(negedge clk);
      fetch_req_valid = 1'b1;
      fetch_req_thread = thread[0];
      fetch_req_pc = 48'h0000_1234_5678 + 48'(thread * 64);
      while (!fetch_req_ready[thread]) @(negedge clk);
      @(negedge clk);
      fetch_req_valid = 1'b0;
    end
    @(negedge clk);
    btb0_req_valid = 1'b1;
    btb1_req_valid = 1'b1;
    btb1_req_index = 11'h123;
    @(negedge clk);
    btb0_req_valid = 1'b0;
    btb1_req_valid = 1'b0;
    repeat (20) @(posedge clk);

    // One APB read of CONTROL
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_paddr = 12'h000;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    @(posedge pclk);
    while (!apb_pready) @(posedge pclk);
    if ($isunknown(apb_prdata)) begin
      failures++;
      $error("unknown read data from CONTROL: %h", apb_prdata);
    end
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    repeat (20) @(posedge clk);

    if (failures == 0)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL %0d", failures);
    $finish;
  end

  initial begin
    #20000;
    $error("watchdog expired");
    $finish;
  end

endmodule
