# ======================================================================
# slvt_share.tcl   SLVT share of the standard cells
# ======================================================================

set limit_pct 25.0
set macros    {fakeram_*}
set physical  {FILLER* TAPCELL* DECAP*}

proc fail {message} {
  puts "FAIL slvt share: $message"
  exit 1
}

proc left_out {master patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

if {[llength $argv] != 1} {
  fail "usage: slvt_share.tcl NETLIST"
}
set netlist [lindex $argv 0]
if {![file readable $netlist]} {
  fail "$netlist is missing"
}
set file [open $netlist]
set text [read $file]
close $file

# ----------------------------------------------------------------------
# Statements
# ----------------------------------------------------------------------

# Escaped names may hold any character, a semicolon too, so they are
# replaced before the text is cut into statements.
regsub -all {/\*.*?\*/} $text " " text
regsub -all -line {//.*$} $text " " text
regsub -all {\\\S+} $text "ESCAPED" text

set count [dict create R 0 L 0 SL 0]
set skipped 0
foreach statement [split $text ";"] {
  set statement [string trim $statement]
  if {$statement eq ""} {
    continue
  }
  set word [lindex [regexp -inline {^\S+} $statement] 0]
  if {$word in {module input output inout wire assign endmodule}} {
    continue
  }
  if {![regexp {^([A-Za-z_][A-Za-z0-9_]*)\s+\S+\s*\(} $statement -> master]} {
    fail "statement not understood: [string range $statement 0 80]"
  }

  if {[left_out $master [concat $macros $physical]]} {
    incr skipped
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
    fail "cell $master is neither an ASAP7 standard cell nor a macro"
  }
  dict incr count $vt
}

# ----------------------------------------------------------------------
# Share
# ----------------------------------------------------------------------

set cells [expr {[dict get $count R] + [dict get $count L] + [dict get $count SL]}]
if {$cells == 0} {
  fail "no standard cell in $netlist"
}
set share_pct [expr {100.0 * [dict get $count SL] / $cells}]

puts [format "%d standard cells: RVT %d, LVT %d, SLVT %d (%d macros and physical cells left out)" \
        $cells [dict get $count R] [dict get $count L] [dict get $count SL] $skipped]
if {$share_pct > $limit_pct} {
  puts [format "FAIL slvt share: %.2f%%, above the %.0f%% limit" $share_pct $limit_pct]
  exit 1
}
puts [format "PASS slvt share: %.2f%% of %.0f%%" $share_pct $limit_pct]
