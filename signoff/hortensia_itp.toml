# ----------------------------------------------------------------------
# hortensia_itp.toml   sign-off configuration of the base revision
# ----------------------------------------------------------------------

include  = "signoff/hortensia_itp.common.toml"
design   = "design.json"
patience = 3

[files]
synth = "build/hortensia_itp/synth/hortensia_itp.v"
def   = "build/hortensia_itp/final/hortensia_itp.def"
gds   = "build/hortensia_itp/final/hortensia_itp.gds"

# ----------------------------------------------------------------------
# Committed views
# ----------------------------------------------------------------------

[[rebuilt]]
committed = "views/hortensia_itp/*.lef"
built     = "build/hortensia_itp/views/*.lef"

[[rebuilt]]
committed = "views/hortensia_itp/*.lib"
built     = "build/hortensia_itp/views/*.lib"
