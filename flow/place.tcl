# ======================================================================
# place.tcl   placement, scan stitching and placed timing
# ======================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $::env(FLOORPLAN_DB)
read_constraints
set_wires

# ----------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------

global_placement -timing_driven -density $::env(PLACE_DENSITY)

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] scan_stitch.tcl]

# ----------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------

# Every switching port gets its own buffer, so the outside load and
# slew never reach the port registers directly.
buffer_ports

# Timing-driven placement can already have put a buffer on an input,
# which buffer_ports then takes as that port's buffer. Later repairs see
# it as an ordinary buffer and may remove it, so it is kept by hand.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} {
    continue
  }
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  if {[string match BUF* [[$inst getMaster] getName]] && ![string match input* [$inst getName]]} {
    $inst setDoNotTouch 1
    puts "port buffer [$inst getName] on [$bterm getName] kept"
  }
}

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

check_supplies
check_constraints

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

set reports $::env(STAGE_DIR)
estimate_parasitics -placement

report_wns -digits 1 > $reports/timing.rpt
report_tns -digits 1 >> $reports/timing.rpt
report_checks -path_delay max -group_path_count 20 -format summary >> $reports/timing.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} \
  > $reports/paths.rpt
report_design_area >> $reports/timing.rpt
set summary [open $reports/timing.rpt]
puts [read $summary]
close $summary

# Taps have no logic, so the netlist for simulation and equivalence
# leaves them out. The DEF and the database keep them.
write_verilog -remove_cells $::env(TAP_CELL) $reports/$::env(DESIGN).v
write_stage place

# ----------------------------------------------------------------------
# Congestion estimate
# ----------------------------------------------------------------------

# A global route of the written placement gives the congestion figures.
# Its routes are not saved.
global_route -allow_congestion -verbose
