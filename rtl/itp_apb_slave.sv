// ======================================================================
// itp_apb_slave.sv   APB4 slave and pclk registers
// ======================================================================

module itp_apb_slave (
  input  logic        pclk,
  input  logic        preset_sync_n,
  input  logic        apb_psel,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  input  logic [2:0]  apb_pprot,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        control_enable,
  input  logic        clk_domain_ready,
  output logic        request,
  output logic [3:0]  request_word,
  output logic        request_invalidate,
  output logic        request_clear,
  input  logic        acknowledge_sync,
  input  logic [31:0] read_hold
);

  localparam logic [9:0] CONTROL_WORD     = 10'h000;
  localparam logic [9:0] COMMAND_WORD     = 10'h001;
  localparam logic [9:0] BARRIER_WORD     = 10'h002;
  localparam logic [9:0] STATUS_WORD      = 10'h003;
  localparam logic [9:0] PREDICTIONS_WORD = 10'h004;
  localparam logic [9:0] HITS_WORD        = 10'h005;
  localparam logic [9:0] MISPREDICTS_WORD = 10'h006;
  localparam logic [9:0] ALLOCATIONS_WORD = 10'h007;
  localparam logic [9:0] ALLOC_FAILS_WORD = 10'h008;
  localparam logic [9:0] DROPPED_WORD     = 10'h009;

  // ----------------------------------------------------------------------
  // Address decode
  // ----------------------------------------------------------------------

  logic [9:0]  word;
  logic        pclk_register;
  logic        clk_register;
  logic [31:0] pclk_read_data;

  assign word = apb_paddr[11:2];

  always_comb begin
    pclk_register  = 1'b0;
    clk_register   = 1'b0;
    pclk_read_data = '0;
    case (word)
      CONTROL_WORD: begin
        pclk_register  = 1'b1;
        pclk_read_data = {31'b0, control_enable};
      end
      BARRIER_WORD: begin
        pclk_register  = 1'b1;
      end
      COMMAND_WORD,
      STATUS_WORD,
      PREDICTIONS_WORD,
      HITS_WORD,
      MISPREDICTS_WORD,
      ALLOCATIONS_WORD,
      ALLOC_FAILS_WORD,
      DROPPED_WORD: begin
        clk_register   = 1'b1;
      end
      default: ;
    endcase
  end

  // ----------------------------------------------------------------------
  // Access control
  // ----------------------------------------------------------------------

  logic pending;
  logic start;
  logic refused;
  logic start_local;
  logic start_remote;
  logic raise;
  logic respond_error;
  logic respond_remote;
  logic control_write;

  // Start on psel alone rather than on the setup phase, because a setup
  // phase lost to the reset synchronizer must only add wait states.
  assign start          = apb_psel & ~pending & ~apb_pready;
  assign refused        = ~(pclk_register | clk_register)
                        | (apb_pwrite & ~apb_pprot[0])
                        | (clk_register & ~clk_domain_ready);
  assign start_local    = start & ~refused & pclk_register;
  assign start_remote   = start & ~refused & clk_register;
  assign control_write  = start_local & apb_pwrite & apb_pstrb[0] & (word == CONTROL_WORD);

  // Raise no request while the acknowledge is high, because after presetn
  // it can still belong to the request that the reset dropped.
  assign raise          = ~acknowledge_sync & (start_remote | (pending & ~request & clk_domain_ready));
  assign respond_error  = (start & refused) | (pending & ~clk_domain_ready);
  assign respond_remote = pending & request & acknowledge_sync & clk_domain_ready;

  // ----------------------------------------------------------------------
  // Registers
  // ----------------------------------------------------------------------

  always_ff @(posedge pclk) begin
    if (!preset_sync_n) begin
      control_enable <= 1'b1;
      pending        <= 1'b0;
      request        <= 1'b0;
      apb_pready     <= 1'b0;
      apb_pslverr    <= 1'b0;
      apb_prdata     <= '0;
    end else begin
      if (control_write) begin
        control_enable <= apb_pwdata[0];
      end
      pending        <= start_remote | (pending & ~respond_error & ~respond_remote);
      request        <= raise | (request & ~respond_error & ~respond_remote);
      apb_pready     <= start_local | respond_remote | respond_error;
      apb_pslverr    <= respond_error;
      if (respond_remote & ~apb_pwrite) begin
        apb_prdata   <= read_hold;
      end else if (start_local & ~apb_pwrite) begin
        apb_prdata   <= pclk_read_data;
      end else begin
        apb_prdata   <= '0;
      end
    end
  end

  // Request fields, held until the request drops
  always_ff @(posedge pclk) begin
    if (raise) begin
      request_word       <= apb_paddr[5:2];
      request_invalidate <= apb_pwrite & apb_pstrb[0] & apb_pwdata[0] & (word == COMMAND_WORD);
      request_clear      <= apb_pwrite & apb_pstrb[0] & apb_pwdata[1] & (word == STATUS_WORD);
    end
  end

endmodule
