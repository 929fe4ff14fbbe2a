# ----------------------------------------------------------------------
# hortensia_itp.common.toml   sign-off settings shared by every revision
# ----------------------------------------------------------------------

include = "signoff/hortensia_itp.limits.toml"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

# ----------------------------------------------------------------------
# Port drivers, loads and shift budgets
# ----------------------------------------------------------------------

# Drivers are the neighbouring units' output buffers and loads their
# input pins plus the wire to them, as constraints/func.sdc sets them.

[[timing.port]]
name   = "clk"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name   = "pclk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name    = "fetch_*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name    = "btb*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name    = "upd_*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name    = "apb_*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name   = "rst_n"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name   = "presetn"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name   = "scan_en"
driver = "BUFx4_ASAP7_75t_R"

# Scan ports keep 40% of their chain's clock in every mode, as the
# tester's pins do.
[[timing.port]]
name      = "scan_in*"
driver    = "BUFx2_ASAP7_75t_R"
input_pct = [0, 40]

[[timing.port]]
name       = "scan_out*"
load_ff    = 2
output_pct = [0, 40]

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_sync.stage1", "u_reset_sync.stage2"]
reason = "core reset, asserted asynchronously and released through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_control.u_preset_sync.stage1", "u_control.u_preset_sync.stage2"]
reason = "APB reset, asserted asynchronously and released through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_reset_sync.stage2"]
reason = "the synchronized core reset is read in pclk only through u_control.u_clk_reset_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_control.u_apb_slave.control_enable", "u_control.u_apb_slave.request", "u_control.u_status_regs.acknowledge"]
reason = "static enable and the two handshake lines, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_control.u_apb_slave.request_word", "u_control.u_apb_slave.request_invalidate", "u_control.u_apb_slave.request_clear"]
reason = "held by the APB side while the request is in flight, taken in clk on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_control.u_status_regs.read_hold"]
reason = "held by the clk side until acknowledged, taken in pclk on the synchronized acknowledge"

# ----------------------------------------------------------------------
# Unread inputs
# ----------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot[1]", "apb_pprot[2]", "apb_pstrb[1]", "apb_pstrb[2]", "apb_pstrb[3]", "apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]", "fetch_req_pc[0]", "fetch_req_pc[1]", "upd_pc[0]", "upd_pc[1]"]
reason = "bits that the specification ignores: byte address, protection bits other than 0, strobes and data above the registers' fields, and the two low PC bits"

[[allow]]
what   = "unread_input"
names  = ["apb_penable"]
reason = "the slave starts an access on apb_psel and completes it in the access phase"
