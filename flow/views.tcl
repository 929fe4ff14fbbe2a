# ======================================================================
# views.tcl   abstract, timing model, netlist, SPEF and SDC
# ======================================================================

# One corner a session. With several corners loaded, the fast timing
# model takes the slow clock-to-output and hides hold misses at the top.
source [file join [file dirname [info script]] setup.tcl]

set corner $::env(CORNER)
set views  $::env(STAGE_DIR)
set design $::env(DESIGN)

read_db $::env(FINAL_DB)

# ----------------------------------------------------------------------
# Constraints without port drivers
# ----------------------------------------------------------------------

# The timing model would count the clock port's driving cell into every
# arc, so it is made from a copy of the SDC without set_driving_cell.
set handoff_sdc $::env(FUNC_SDC)
set source [open $handoff_sdc]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set kept [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell\s}]
set ::env(FUNC_SDC) $views/func_no_drivers.sdc
set copy [open $::env(FUNC_SDC) w]
puts $copy [join $kept \n]
close $copy

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Parasitics and timing model
# ----------------------------------------------------------------------

# ASAP7 has a single set of extraction rules, so both corners share the
# wire values and differ in their libraries.
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
report_checks -path_delay min_max -group_path_count 5 -format end > $views/timing_$corner.rpt

# ----------------------------------------------------------------------
# Abstract, netlist and SDC
# ----------------------------------------------------------------------

# These do not depend on the corner and are written once, with the slow
# corner. The SDC is the full one, read as before the tree, so that its
# port budgets count from the clock ports and name no pin inside.
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL)] $views/$design.v

  set ::clock_tree_built 0
  set ::env(FUNC_SDC) $handoff_sdc
  read_constraints
  write_sdc $views/$design.sdc
}
