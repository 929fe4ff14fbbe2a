# ======================================================================
# final_outline.tcl   utilization and aspect ratio of the final layout
# ======================================================================

# The core width moves in steps of 0.432 um and the height in steps of
# 2.16 um, so for a known cell area an outline near 1.5:1 can always be
# drawn within 0.1 point of 46%. The band of 1 point each way (320 um2
# of cells) is left for what later layouts inside the frozen outline
# change. Hold buffers alone take about 600 um2, their count moves by
# thousands between layouts, and each ECO adds up to 300 cells. The
# aspect ratio keeps the 0.05 band of the floorplan check.
set utilization_pct       46.0
set utilization_tolerance  1.0
set aspect                 1.5
set aspect_tolerance       0.05

proc fail {message} {
  puts "FAIL final outline: $message"
  exit 1
}

foreach name {OUTLINE_DEF TECH_LEF SC_LEF MACRO_LEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {![file readable $::env(OUTLINE_DEF)]} {
  fail "$::env(OUTLINE_DEF) is missing"
}

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
read_def $::env(OUTLINE_DEF)

set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no design in $::env(OUTLINE_DEF)"
}
set micron [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set width  [expr {double([$core dx]) / $micron}]
set height [expr {double([$core dy]) / $micron}]
if {$width <= 0 || $height <= 0} {
  fail "the layout has no rows, so no core"
}
set die [$block getDieArea]

# ----------------------------------------------------------------------
# Cell area
# ----------------------------------------------------------------------

# Fill is the spacer class. Taps, ties and every other core cell count.
set cell_area  0.0
set macro_area 0.0
set cells 0
set macros 0
set fill 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  set type [$master getType]
  if {$type eq "CORE_SPACER"} {
    incr fill
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  } else {
    fail "[$inst getName] ($type) is neither a core cell nor a macro"
  }
}
if {$cells == 0} {
  fail "no standard cell in $::env(OUTLINE_DEF)"
}

# ----------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------

set core_area [expr {$width * $height}]
set used_pct  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set ratio     [expr {$width / $height}]

puts [format "core %.3f x %.3f um (%.1f um2), die %.3f x %.3f um" $width $height $core_area \
        [expr {double([$die dx]) / $micron}] [expr {double([$die dy]) / $micron}]]
puts [format "standard cells %.1f um2 (%d cells with taps, %d fill cells left out), macros %.1f um2 (%d)" \
        $cell_area $cells $fill $macro_area $macros]
puts [format "utilization %.2f%% (target %.0f%%, held to %.1f to %.1f%%)" $used_pct $utilization_pct \
        [expr {$utilization_pct - $utilization_tolerance}] [expr {$utilization_pct + $utilization_tolerance}]]
puts [format "aspect ratio %.3f : 1 (target %.1f, held to %.2f to %.2f)" $ratio $aspect \
        [expr {$aspect - $aspect_tolerance}] [expr {$aspect + $aspect_tolerance}]]

set failures {}
if {abs($used_pct - $utilization_pct) > $utilization_tolerance} {
  lappend failures [format "utilization %.2f%% is outside %.0f +/- %.1f%%" $used_pct $utilization_pct \
                      $utilization_tolerance]
}
if {abs($ratio - $aspect) > $aspect_tolerance} {
  lappend failures [format "aspect ratio %.3f is outside %.1f +/- %.2f" $ratio $aspect $aspect_tolerance]
}
foreach failure $failures {
  puts "FAIL final outline: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts [format "PASS final outline: utilization %.2f%%, aspect ratio %.3f" $used_pct $ratio]
