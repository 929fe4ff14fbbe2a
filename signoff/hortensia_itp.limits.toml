# ----------------------------------------------------------------------
# hortensia_itp.limits.toml   sign-off limits of the specification
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 96000                      # ceiling, twice the planned 48,000

[limits]
ir_drop_pct = 3                    # per rail, at SS

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

[power]
corner                   = "SS"
macro_mw.fakeram_256x64  = 0.9
macro_mw.fakeram_256x128 = 1.6

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "pclk"
modes          = ["func", "shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

[[timing.port]]
name      = "fetch_*"
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.530]

[[timing.port]]
name      = "btb*"
modes     = ["func"]
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = "upd_*"
modes     = ["func"]
input_ns  = [0.0, 0.640]
output_ns = [0.0, 0.590]

[[timing.port]]
name       = "apb_*"
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 40]

# ----------------------------------------------------------------------
# Throughput and latency
# ----------------------------------------------------------------------

[[goal]]
figure = "bench_predictions_per_cycle"
min    = 1.0

[[goal]]
figure = "bench_btb_reads_per_cycle"
min    = 2.0

[[goal]]
figure = "bench_prediction_latency_cycles"
max    = 6

[[goal]]
figure = "bench_btb_latency_cycles"
max    = 4

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# Die at 46% utilization of the routed standard cells and SRAMs of the
# frozen RTL, with 3% for the growth of the checkpoint rings.
[[goal]]
figure = "die_area_um2"
max    = 34500
