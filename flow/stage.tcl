# ======================================================================
# stage.tcl   two-corner session and figures of the later stages
# ======================================================================

set ::stage_started [clock seconds]

# setup.tcl reads LIB_FILES into a single corner and applies DONT_USE to
# it, and a second corner can't be defined once a library is loaded.
# Both lists are held back while setup.tcl runs and applied below.
set held [list $::env(LIB_FILES) $::env(DONT_USE)]
set ::env(LIB_FILES) {}
set ::env(DONT_USE)  {}
source [file join [file dirname [info script]] setup.tcl]
lassign $held ::env(LIB_FILES) ::env(DONT_USE)

# ----------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------

define_corners ss ff
foreach lib $::env(LIB_FILES) {
  read_liberty -corner ss $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner ff $lib
}
set_dont_use $::env(DONT_USE)

# ----------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------

# Clock nets route on M4 and up, and their estimates take M5's values.
proc set_clocked_wires {} {
  set_wires
  set_routing_layers -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
}

# ----------------------------------------------------------------------
# Database and constraints after the tree
# ----------------------------------------------------------------------

proc read_clocked_stage {database} {
  read_db $database

  # The FF RVT library holds non-unate XOR arcs that the SS library
  # lacks, and the timer warns of them when it first builds its graph.
  # The graph is built here, so that those warnings do not fail the SDC
  # check.
  report_worst_slack -max

  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  set_clocked_wires
  check_clocked_constraints
}

# Once its delay names a reference pin, an input port that drives
# nothing (apb_paddr[1:0], for one) is listed as an unconstrained
# endpoint. Those ports are left out here, and every other line of
# check_setup fails the stage.
proc check_clocked_constraints {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
  set lines [split [string trim [utl::teeStringEnd]] \n]
  set kept {}
  set unused 0
  foreach line $lines {
    set name [string trim $line]
    if {[regexp {^Warning: There are \d+ unconstrained endpoints\.$} $line]} {
      continue
    }
    set port [get_ports -quiet $name]
    if {[string match "  *" $line] && [llength $port] == 1 && [get_property $port direction] eq "input"
        && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]] == 0} {
      incr unused
      continue
    }
    lappend kept $line
  }
  puts "constraint check: $unused input ports drive nothing and are left out"
  if {[llength $kept]} {
    utl::error FLW 80 "constraints are incomplete after the tree:\n[join $kept \n]"
  }
}

# ----------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------

proc slack {corner side} {
  set scene [sta::find_scene $corner]
  return [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]]
}

proc total_negative_slack {corner side} {
  set scene [sta::find_scene $corner]
  return [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
}

# Standard cells with taps and without fill, and the utilization of the
# core by those cells and the SRAMs.
proc cell_area {} {
  set block  [ord::get_db_block]
  set scale  [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  set cells  0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $scale}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {![string match FILLER* [$master getName]]} {
      set cells [expr {$cells + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / $scale}]
  return [list $cells [expr {100.0 * ($cells + $macros) / $core_area}]]
}

proc write_reports {} {
  set reports $::env(STAGE_DIR)
  report_checks -path_delay max -corner ss -group_path_count 20 -format end > $reports/timing.rpt
  report_checks -path_delay min -corner ss -group_path_count 20 -format end >> $reports/timing.rpt
  report_checks -path_delay min -corner ff -group_path_count 20 -format end >> $reports/timing.rpt
  report_checks -path_delay max -corner ss -group_path_count 5 -fields {slew capacitance fanout} > $reports/paths.rpt
  report_checks -path_delay min -corner ff -group_path_count 5 -fields {slew capacitance fanout} >> $reports/paths.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
  report_clock_skew -setup -digits 1 >  $reports/clock.rpt
  report_clock_skew -hold  -digits 1 >> $reports/clock.rpt
  foreach corner {ss ff} {
    report_clock_latency -corner $corner -digits 1 >> $reports/clock.rpt
  }
}

# Writes figures.txt in the stage folder: the shared figures first, then
# the stage's own, given as a list of name and value pairs.
proc write_figures {stage {own {}}} {
  lassign [cell_area] area utilization
  set memory [lindex [exec grep VmHWM /proc/[pid]/status] 1]
  set figures [list \
    stage            $stage \
    run_time_s       [expr {[clock seconds] - $::stage_started}] \
    peak_memory_mb   [format %.0f [expr {$memory / 1024.0}]] \
    setup_wns_ss_ps  [slack ss max] \
    setup_tns_ss_ps  [total_negative_slack ss max] \
    hold_wns_ss_ps   [slack ss min] \
    hold_wns_ff_ps   [slack ff min] \
    hold_tns_ff_ps   [total_negative_slack ff min] \
    cell_area_um2    [format %.1f $area] \
    utilization_pct  [format %.1f $utilization]]
  set file [open $::env(STAGE_DIR)/figures.txt w]
  foreach {name value} [concat $figures $own] {
    puts $file [format "%-24s %s" $name $value]
  }
  close $file
  puts [exec cat $::env(STAGE_DIR)/figures.txt]
}
