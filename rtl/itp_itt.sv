// ======================================================================
// itp_itt.sv   indirect target table, two 256x128 SRAMs
// ======================================================================

module itp_itt
  import itp_pkg::*;
(
  input  logic                      itt_clk,
  input  logic                      reset,

  input  logic                      pred_read,
  input  logic [SET_BITS-1:0]       pred_set,

  input  logic                      slot_access,
  input  logic                      slot_write,
  input  logic [SET_BITS-1:0]       slot_set,
  input  logic [ITT_WAYS*32-1:0]    slot_row,

  input  logic                      sweep_active,
  input  logic [ROW_BITS-1:0]       sweep_row,

  output logic [ITT_WAYS*32-1:0]    row
);

  logic [SET_BITS-1:0]           set;
  logic                          write;
  logic [ITT_WAYS*32-1:0]        write_data;
  logic [1:0]                    chip_enable;
  logic [1:0]                    read_valid;
  logic [1:0][ITT_WAYS*32-1:0]   read_data;

  // Address and data select
  assign set        = sweep_active ? {1'b0, sweep_row} : (slot_access ? slot_set : pred_set);
  assign write      = sweep_active | slot_write;
  assign write_data = sweep_active ? '0 : slot_row;

  for (genvar k = 0; k < 2; k++) begin : g_sram
    assign chip_enable[k] = sweep_active | ((pred_read | slot_access) & (set[8] == 1'(k)));

    itp_sram_256x128 u_sram (
      .clk          (itt_clk),
      .chip_enable  (chip_enable[k]),
      .write_enable (write),
      .address      (set[7:0]),
      .write_data   (write_data),
      .read_data    (read_data[k])
    );

    always_ff @(posedge itt_clk) begin
      if (reset) begin
        read_valid[k] <= 1'b0;
      end else begin
        read_valid[k] <= chip_enable[k] & ~write;
      end
    end
  end

  // Read data is defined only in the cycle after a read
  assign row = (read_data[0] & {(ITT_WAYS*32){read_valid[0]}})
             | (read_data[1] & {(ITT_WAYS*32){read_valid[1]}});

endmodule
