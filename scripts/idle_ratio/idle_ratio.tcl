# ======================================================================
# idle_ratio.tcl   idle over workload standard-cell power
# ======================================================================

set limit_pct 14.0

proc fail {message} {
  puts "FAIL idle ratio: $message"
  exit 1
}

proc figures {path} {
  if {![file readable $path]} {
    fail "$path is missing"
  }
  set file [open $path]
  set values [dict create]
  while {[gets $file line] >= 0} {
    if {[regexp {^(\w+)\s+(.*)$} $line -> name value]} {
      dict set values $name $value
    }
  }
  close $file
  foreach name {window start_ns end_ns cells_mw} {
    if {![dict exists $values $name]} {
      fail "$path gives no $name"
    }
  }
  return $values
}

if {[llength $argv] != 2} {
  fail "usage: idle_ratio.tcl IDLE.power WORKLOAD.power"
}
lassign $argv idle_path workload_path
set idle     [figures $idle_path]
set workload [figures $workload_path]

set idle_mw     [dict get $idle cells_mw]
set workload_mw [dict get $workload cells_mw]
if {![string is double -strict $idle_mw] || ![string is double -strict $workload_mw] || $workload_mw <= 0} {
  fail "powers $idle_mw and $workload_mw mW can't be compared"
}
set ratio_pct [expr {100.0 * $idle_mw / $workload_mw}]

foreach {label values} [list idle $idle workload $workload] {
  puts [format "%-8s %8.4f mW  (%s window, %.1f to %.1f ns)" $label [dict get $values cells_mw] \
          [dict get $values window] [dict get $values start_ns] [dict get $values end_ns]]
}
if {$ratio_pct > $limit_pct} {
  puts [format "FAIL idle ratio: %.2f%%, above the %.0f%% limit" $ratio_pct $limit_pct]
  exit 1
}
puts [format "PASS idle ratio: %.2f%% of %.0f%%" $ratio_pct $limit_pct]
