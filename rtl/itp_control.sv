// ======================================================================
// itp_control.sv   APB control and status block
// ======================================================================

module itp_control (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  input  logic [2:0]  apb_pprot,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        scan_en,
  output logic        predict_enable,
  output logic        invalidate,
  input  logic        sweep_busy,
  input  logic        event_prediction,
  input  logic        event_hit,
  input  logic        event_mispredict,
  input  logic        event_allocation,
  input  logic        event_alloc_fail,
  input  logic        event_dropped
);

  logic        preset_sync_n;
  logic        clk_domain_ready;
  logic        control_enable;
  logic        request;
  logic        request_sync;
  logic [3:0]  request_word;
  logic        request_invalidate;
  logic        request_clear;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic [31:0] read_hold;

  // ----------------------------------------------------------------------
  // pclk domain
  // ----------------------------------------------------------------------

  itp_reset_sync u_preset_sync (
    .clk         (pclk),
    .async_rst_n (presetn),
    .sync_rst_n  (preset_sync_n)
  );

  itp_sync u_clk_reset_sync (
    .clk      (pclk),
    .async_in (rst_sync_n),
    .sync_out (clk_domain_ready)
  );

  itp_sync u_acknowledge_sync (
    .clk      (pclk),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  // apb_penable is not read, because an access starts on apb_psel
  itp_apb_slave u_apb_slave (
    .pclk               (pclk),
    .preset_sync_n      (preset_sync_n),
    .apb_psel           (apb_psel),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_pstrb          (apb_pstrb),
    .apb_pprot          (apb_pprot),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .control_enable     (control_enable),
    .clk_domain_ready   (clk_domain_ready),
    .request            (request),
    .request_word       (request_word),
    .request_invalidate (request_invalidate),
    .request_clear      (request_clear),
    .acknowledge_sync   (acknowledge_sync),
    .read_hold          (read_hold)
  );

  // ----------------------------------------------------------------------
  // clk domain
  // ----------------------------------------------------------------------

  itp_sync u_enable_sync (
    .clk      (clk),
    .async_in (control_enable),
    .sync_out (predict_enable)
  );

  itp_sync u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  itp_status_regs u_status_regs (
    .clk                (clk),
    .rst_sync_n         (rst_sync_n),
    .scan_en            (scan_en),
    .request_sync       (request_sync),
    .request_word       (request_word),
    .request_invalidate (request_invalidate),
    .request_clear      (request_clear),
    .acknowledge        (acknowledge),
    .read_hold          (read_hold),
    .invalidate         (invalidate),
    .sweep_busy         (sweep_busy),
    .event_pulse        ({event_dropped, event_alloc_fail, event_allocation,
                          event_mispredict, event_hit, event_prediction})
  );

endmodule
