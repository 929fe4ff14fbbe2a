# ======================================================================
# picture.tcl   layout, density and congestion pictures
# ======================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set folder $::env(PICTURE_DIR)
set width  1200

# Supply wires and taps would hide the cells.
set plain {}
foreach control {Nets/Power Nets/Ground Instances/Physical/*} {
  lappend plain -display_option [list $control false]
}

# The congestion map needs a global route. It runs before the first
# picture, whose window takes over the log.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -allow_congestion

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

save_image -width $width {*}$plain $folder/layout.png

# ----------------------------------------------------------------------
# Placement density
# ----------------------------------------------------------------------

gui::set_heatmap Placement rebuild
save_image -width $width {*}$plain \
  -display_option {{Heat Maps/Placement Density} true} $folder/density.png

# ----------------------------------------------------------------------
# Routing congestion
# ----------------------------------------------------------------------

gui::set_heatmap Routing rebuild
save_image -width $width {*}$plain \
  -display_option {{Heat Maps/Routing Congestion} true} $folder/congestion.png
