# ======================================================================
# cell_power.tcl   standard-cell power of one bench run at SS
# ======================================================================

proc fail {message} {
  puts "FAIL cell power: $message"
  exit 1
}

proc contents {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

foreach name {POWER_DEF POWER_SPEF POWER_VCD POWER_LOG POWER_WINDOW POWER_SCOPE POWER_OUT
              TECH_LEF SC_LEF MACRO_LEF LIB_FILES FUNC_SDC SET_RC_TCL} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set window $::env(POWER_WINDOW)
set out    $::env(POWER_OUT)

foreach path [list $::env(POWER_DEF) $::env(POWER_VCD) $::env(POWER_LOG)] {
  if {![file readable $path]} {
    fail "$path is missing"
  }
}

# ----------------------------------------------------------------------
# Run log
# ----------------------------------------------------------------------

set log [contents $::env(POWER_LOG)]
if {![regexp -line {^BENCH PASS$} $log]} {
  fail "$::env(POWER_LOG) holds no BENCH PASS, so its activity can't be trusted"
}
if {![regexp -line "^\\S+ ${window}_start_ns (\[0-9.\]+)\$" $log -> start_ns] ||
    ![regexp -line "^\\S+ ${window}_end_ns (\[0-9.\]+)\$" $log -> end_ns]} {
  fail "$::env(POWER_LOG) gives no $window window"
}
if {$end_ns <= $start_ns} {
  fail "$window window ends at $end_ns ns, before its start at $start_ns ns"
}

# ----------------------------------------------------------------------
# Dump time step
# ----------------------------------------------------------------------

set dump [open $::env(POWER_VCD)]
set header ""
while {[gets $dump line] >= 0 && ![string match {*$enddefinitions*} $line]} {
  append header $line " "
}
close $dump
set units {s 1e12 ms 1e9 us 1e6 ns 1e3 ps 1 fs 1e-3}
if {![regexp {\$timescale\s+([0-9]+)\s*(s|ms|us|ns|ps|fs)\s+\$end} $header -> count unit]} {
  fail "no time scale in $::env(POWER_VCD)"
}
set step_ps    [expr {$count * [dict get $units $unit]}]
set begin_step [expr {round($start_ns * 1000.0 / $step_ps)}]
set end_step   [expr {round($end_ns * 1000.0 / $step_ps)}]

# ----------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------

set_thread_count 4

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(POWER_DEF)
read_sdc $::env(FUNC_SDC)

# An extracted SPEF older than the DEF belongs to an earlier layout, so
# the wires are then estimated from the placement.
set spef $::env(POWER_SPEF)
if {[file readable $spef] && [file mtime $spef] >= [file mtime $::env(POWER_DEF)]} {
  read_spef $spef
  set parasitics "extracted ([file tail $spef])"
} else {
  source $::env(SET_RC_TCL)
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# ----------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------

read_vcd -nets -scope $::env(POWER_SCOPE) -begin_time $begin_step -end_time $end_step $::env(POWER_VCD)

report_activity_annotation > $out.annotation
set annotation [contents $out.annotation]
if {![regexp -line {^vcd\s+([0-9]+)} $annotation -> annotated] ||
    ![regexp -line {^unannotated\s+([0-9]+)} $annotation -> unannotated]} {
  fail "activity annotation report not understood"
}
if {$annotated == 0 || $unannotated > 0} {
  fail "$unannotated pins have no activity from the dump ($annotated have)"
}

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

report_power -digits 4 > $out.rpt
set report [contents $out.rpt]
set total {}
foreach group {Total Macro Pad} {
  if {![regexp -line "^${group}\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\[-+0-9.eE\]+)" $report -> value]} {
    fail "no $group row in $out.rpt"
  }
  dict set total $group $value
}
set cells_mw  [expr {([dict get $total Total] - [dict get $total Macro] - [dict get $total Pad]) * 1000.0}]
set macros_mw [expr {[dict get $total Macro] * 1000.0}]

set figures [open $out.power w]
puts $figures "window       $window"
puts $figures "start_ns     $start_ns"
puts $figures "end_ns       $end_ns"
puts $figures "cells_mw     [format %.4f $cells_mw]"
puts $figures "macros_mw    [format %.4f $macros_mw]"
puts $figures "pins         $annotated"
puts $figures "parasitics   $parasitics"
close $figures

puts [format "%-8s run  %9.1f to %9.1f ns  standard cells %7.4f mW  macros %7.4f mW  wires %s" \
        $window $start_ns $end_ns $cells_mw $macros_mw $parasitics]
