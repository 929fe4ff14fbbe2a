# ======================================================================
# route.tcl   global route, repair and detailed route
# ======================================================================

source [file join [file dirname [info script]] stage.tcl]
read_clocked_stage $::env(CTS_DB)

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $::env(STAGE_DIR)

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

foreach setting $::env(ROUTE_ADJUSTMENTS) {
  lassign [split $setting :] layers share
  set_global_routing_layer_adjustment $layers $share
}
set_global_routing_random -seed $::env(ROUTE_SEED)

utl::teeStringBegin
global_route -guide_file $reports/first.guide -verbose
set first_route [utl::teeStringEnd]

# ----------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------

estimate_parasitics -global_routing
report_checks -path_delay max -corner ss -group_path_count 10 -format end > $reports/global_route.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -format end >> $reports/global_route.rpt

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use $::env(HOLD_CELLS)
detailed_placement
check_placement -verbose

utl::teeStringBegin
global_route -end_incremental -guide_file $reports/$::env(DESIGN).guide -verbose
set second_route [utl::teeStringEnd]

set summary [open $reports/overflow.rpt w]
puts $summary "First global route\n$first_route\n\nAfter repair\n$second_route"
close $summary

if {![regexp -line {^Total\s+\d+\s+\d+\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $second_route -> usage horizontal vertical overflow]} {
  utl::error FLW 71 "no total line in the global route's congestion report"
}
if {$overflow > 0} {
  utl::error FLW 72 "global route ends with $overflow overflowing gcell edges, see overflow.rpt"
}

# ----------------------------------------------------------------------
# Channel congestion
# ----------------------------------------------------------------------

# Routing demand inside each macro channel and over the whole die, by
# layer, as a share of the layer's tracks there. Each guide box stands
# for one track along its length, so demand is counted from the guides.
proc read_guides_by_layer {file} {
  set boxes [dict create]
  set guide [open $file]
  while {[gets $guide line] >= 0} {
    if {[llength $line] == 5} {
      lassign $line x1 y1 x2 y2 layer
      dict lappend boxes $layer [list $x1 $y1 $x2 $y2]
    }
  }
  close $guide
  return $boxes
}

proc channel_demand {boxes region layer} {
  lassign $region rx1 ry1 rx2 ry2
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set horizontal [expr {[$tech_layer getDirection] eq "HORIZONTAL"}]
  set pitch [$tech_layer getPitch]
  set length 0.0
  foreach box [dict get $boxes $layer] {
    lassign $box x1 y1 x2 y2
    set dx [expr {min($x2, $rx2) - max($x1, $rx1)}]
    set dy [expr {min($y2, $ry2) - max($y1, $ry1)}]
    if {$dx <= 0 || $dy <= 0} {
      continue
    }
    set length [expr {$length + ($horizontal ? $dx * double($dy) / ($y2 - $y1) : $dy * double($dx) / ($x2 - $x1))}]
  }
  set tracks [expr {($horizontal ? ($ry2 - $ry1) : ($rx2 - $rx1)) / double($pitch)}]
  set span   [expr {$horizontal ? ($rx2 - $rx1) : ($ry2 - $ry1)}]
  return [expr {100.0 * $length / ($tracks * $span)}]
}

set boxes    [read_guides_by_layer $reports/$::env(DESIGN).guide]
set layers   [lsort [dict keys $boxes]]

# A channel is a gap of more than 5 um between two neighbouring SRAM
# columns. The narrow gaps between groups are left out.
set columns [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend columns [$box xMin] [list [$box xMax] [$box yMin] [$box yMax]]
  }
}
set channels {}
set previous {}
foreach x [lsort -integer [dict keys $columns]] {
  set column [dict get $columns $x]
  set east   [tcl::mathfunc::max {*}[lmap entry $column {lindex $entry 0}]]
  set south  [tcl::mathfunc::min {*}[lmap entry $column {lindex $entry 1}]]
  set north  [tcl::mathfunc::max {*}[lmap entry $column {lindex $entry 2}]]
  if {[llength $previous] && $x - [lindex $previous 0] > 5 * $dbu} {
    lappend channels [list [lindex $previous 0] [expr {min($south, [lindex $previous 1])}] \
      $x [expr {max($north, [lindex $previous 2])}]]
  }
  set previous [list $east $south $north]
}
if {![llength $channels]} {
  utl::error FLW 70 "no channel found between the SRAM columns"
}

set die [$block getDieArea]
lappend channels [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

set congestion [open $reports/channels.rpt w]
puts $congestion [format "%-26s %s" "region (x, y in um)" [join [lmap layer $layers {format %6s $layer}] ""]]
foreach region $channels {
  lassign [lmap value $region {expr {round(double($value) / $dbu)}}] x1 y1 x2 y2
  set row [lmap layer $layers {format %5.0f%% [channel_demand $boxes $region $layer]}]
  puts $congestion [format "%-26s %s" "$x1-$x2, $y1-$y2" [join [lmap value $row {format %6s $value}] ""]]
}
close $congestion
puts [exec cat $reports/channels.rpt]

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

detailed_route \
  -output_drc $reports/route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -or_seed $::env(ROUTE_SEED) \
  -verbose 1

set violations [llength [regexp -all -inline -line {^\s*violation type:} [exec cat $reports/route_drc.rpt]]]
puts "router violations: $violations"

write_stage route

# ----------------------------------------------------------------------
# Reports on extracted wires
# ----------------------------------------------------------------------

# Extraction drops the router's patches, so it follows the write above.
extract_parasitics -ext_model_file $::env(RC_RULES) -for_timing

write_reports
report_wire_length -summary > $reports/wire_length.rpt
write_figures route [list \
  route_usage_pct   $usage \
  route_overflow    $overflow \
  router_violations $violations]
