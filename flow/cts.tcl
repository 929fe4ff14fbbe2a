# ======================================================================
# cts.tcl   clock gates, clock tree and repair after the tree
# ======================================================================

source [file join [file dirname [info script]] stage.tcl]

read_db $::env(PLACE_DB)
read_constraints
set_clocked_wires

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------
# Root clock gates
# ----------------------------------------------------------------------

set clock_port [$block findBTerm $::env(PIN_CLOCK)]
set clock_net  [$clock_port getNet]

set root_gates {}
foreach pattern $::env(ROOT_GATES) {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    utl::error FLW 60 "no clock gate matches '$pattern'"
  }
  foreach inst $found {
    if {[[$inst findITerm CLK] getNet] ne $clock_net} {
      utl::error FLW 61 "root gate [$inst getName] is not clocked from port $::env(PIN_CLOCK)"
    }
  }
  lappend root_gates {*}$found
}

# The gates stand in one column just inside the core, centred on the
# clock pin, and are legalized with everything else below.
set pin_box  [[lindex [$clock_port getBPins] 0] getBBox]
set pin_y    [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set row_step [[[lindex [$block getRows] 0] getSite] getHeight]
set gate_x   [expr {[$core xMin] + round($::env(ROOT_GATE_OFFSET) * $dbu)}]
set gate_y   [expr {$pin_y - [llength $root_gates] * $row_step / 2}]

foreach inst $root_gates {
  $inst setLocation $gate_x $gate_y
  $inst setPlacementStatus PLACED
  puts [format "root gate %-40s %8.3f %8.3f" [$inst getName] \
    [expr {double($gate_x) / $dbu}] [expr {double($gate_y) / $dbu}]]
  incr gate_y $row_step
}

# ----------------------------------------------------------------------
# Clock gate sizes
# ----------------------------------------------------------------------

# The RTL's wrapper instantiates ICGx1, which takes 50 to 65 ps to drive
# the first buffer of its subtree. Root gates and leaf gates are given
# stronger cells of the same function before the tree is built.
set db [ord::get_db]
set root_master [$db findMaster $::env(ROOT_GATE_CELL)]
set leaf_master [$db findMaster $::env(LEAF_GATE_CELL)]
set resized 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  if {$inst in $root_gates} {
    $inst swapMaster $root_master
  } else {
    $inst swapMaster $leaf_master
  }
  incr resized
}
puts "clock gates: $resized sized, [llength $root_gates] of them root gates"
detailed_placement

# Legal now, and kept where they are by the repairs that follow.
foreach inst $root_gates {
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# The SRAM clock pins stay on the tree while it is built. This builder
# gives each of them a leaf buffer of its own beside the pin and
# balances it with the registers of the same gate, so no separate macro
# tree arises.
clock_tree_synthesis \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) \
  -max_skew $::env(CTS_MAX_SKEW) \
  -max_slew $::env(CTS_TARGET_SLEW) \
  -max_sink_slew $::env(CTS_MAX_SLEW)

# ----------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------

# Port budgets count from the mean clock arrival at the registers, so
# the SDC is read again now that the tree exists.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
check_clocked_constraints

estimate_parasitics -placement

set reports $::env(STAGE_DIR)
report_cts -out_file $reports/cts.rpt
report_clock_skew -setup -digits 1 >  $reports/clock.rpt
report_clock_skew -hold  -digits 1 >> $reports/clock.rpt
foreach corner {ss ff} {
  report_clock_latency -corner $corner -digits 1 >> $reports/clock.rpt
}
report_checks -path_delay max -corner ss -group_path_count 10 -format end > $reports/before_repair.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -format end >> $reports/before_repair.rpt
puts [exec cat $reports/clock.rpt]

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use $::env(HOLD_CELLS)
detailed_placement
check_placement -verbose

check_supplies
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

write_reports
write_figures cts
write_stage cts
