# ----------------------------------------------------------------------
# hortensia_itp-eco_a.toml   sign-off of revision B0, ECO A, repair insertion of target XOR branch PC
# ----------------------------------------------------------------------

include  = "signoff/hortensia_itp.common.toml"
design   = "build/hortensia_itp-eco_a/design.json"
patience = 3

[files]
synth = "build/hortensia_itp-eco_a/synth/hortensia_itp.v"
def   = "build/hortensia_itp-eco_a/final/hortensia_itp.def"
gds   = "build/hortensia_itp-eco_a/final/hortensia_itp.gds"

# ----------------------------------------------------------------------
# Change on the routed database
# ----------------------------------------------------------------------

# The ECO adds cells and rewires pins of the database it starts from.
# Macros, pins, the outline, the power grid and the clock tree stay.
[frozen]
start  = "build/hortensia_itp/final/hortensia_itp.def"
keep   = ["pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "a functional change on the routed database, after netlist freeze"

[[goal]]
figure = "eco_cells_changed"
value  = "cells_added + cells_moved"
max    = 300

# ----------------------------------------------------------------------
# Committed views
# ----------------------------------------------------------------------

[[rebuilt]]
committed = "views/hortensia_itp-eco_a/*.lef"
built     = "build/hortensia_itp-eco_a/views/*.lef"

[[rebuilt]]
committed = "views/hortensia_itp-eco_a/*.lib"
built     = "build/hortensia_itp-eco_a/views/*.lib"
