# ======================================================================
# finish.tcl   fill, final checks, DEF and netlist
# ======================================================================

source [file join [file dirname [info script]] stage.tcl]
read_clocked_stage $::env(ROUTE_DB)

set reports $::env(STAGE_DIR)

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies

# ----------------------------------------------------------------------
# Router checks
# ----------------------------------------------------------------------

drt::check_drc -output_file $reports/drc.rpt
set violations [llength [regexp -all -inline -line {^\s*violation type:} [exec cat $reports/drc.rpt]]]
set routed [design_is_routed -verbose]
puts "router check: $violations violations, routed $routed"

# ----------------------------------------------------------------------
# Final database, DEF and netlist
# ----------------------------------------------------------------------

write_stage final

write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL)] $reports/$::env(DESIGN).v

# ----------------------------------------------------------------------
# Reports on extracted wires
# ----------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(RC_RULES) -for_timing

set fill 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
    incr fill
  }
}

write_reports
report_wire_length -summary > $reports/wire_length.rpt
write_figures final [list \
  router_violations $violations \
  routed            $routed \
  fill_cells        $fill]
