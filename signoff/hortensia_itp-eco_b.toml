# ----------------------------------------------------------------------
# hortensia_itp-eco_b.toml   sign-off of revision B0, ECO B, per-thread prediction barrier
# ----------------------------------------------------------------------

include  = "signoff/hortensia_itp.common.toml"
design   = "build/hortensia_itp-eco_b/design.json"
patience = 3

[files]
synth = "build/hortensia_itp-eco_b/synth/hortensia_itp.v"
def   = "build/hortensia_itp-eco_b/final/hortensia_itp.def"
gds   = "build/hortensia_itp-eco_b/final/hortensia_itp.gds"

# ----------------------------------------------------------------------
# Change on the routed database
# ----------------------------------------------------------------------

# The ECO adds cells and rewires pins of the database it starts from.
# Macros, pins, the outline, the power grid and the clock tree stay.
[frozen]
start  = "build/hortensia_itp-eco_a/final/hortensia_itp.def"
keep   = ["pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_barrier.*", "u_control.u_barrier_sync.*", "u_control.u_active_sync.*", "u_control.u_apb_slave.barrier*"]
reason = "a functional change on the routed database, after netlist freeze; its 23 new flops join existing clock leaves, which the clock-tree comparison counts as changes"

[[goal]]
figure = "eco_cells_changed"
value  = "cells_added + cells_moved"
max    = 300

# ----------------------------------------------------------------------
# Crossings of the barrier
# ----------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_control.u_apb_slave.barrier", "u_barrier.drained"]
reason = "barrier bits to clk and drained states back to pclk, each through a two-flop synchronizer"

# ----------------------------------------------------------------------
# Committed views
# ----------------------------------------------------------------------

[[rebuilt]]
committed = "views/hortensia_itp-eco_b/*.lef"
built     = "build/hortensia_itp-eco_b/views/*.lef"

[[rebuilt]]
committed = "views/hortensia_itp-eco_b/*.lib"
built     = "build/hortensia_itp-eco_b/views/*.lib"
