# ======================================================================
# floorplan.tcl   outline, SRAM band, taps, pins and power grid
# ======================================================================

source [file join [file dirname [info script]] setup.tcl]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_constraints
check_constraints

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

set margin      $::env(CORE_MARGIN)
set core_width  $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(MAKE_TRACKS)
set_wires

set block [ord::get_db_block]
set core  [$block getCoreArea]

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# Macro corners go on a 0.432 um step in x (8 sites, 9 M5 tracks) and a
# 2.16 um step in y (8 rows, 45 M4 tracks), counted from the die origin.
set step_x [dbu 0.432]
set step_y [dbu 2.16]

proc snap {value step direction} {
  set steps [expr {double($value) / $step}]
  switch $direction {
    down    { set steps [expr {floor($steps)}] }
    up      { set steps [expr {ceil($steps)}] }
    nearest { set steps [expr {round($steps)}] }
  }
  return [expr {int($steps) * $step}]
}

# ----------------------------------------------------------------------
# SRAM instances
# ----------------------------------------------------------------------

# The SRAMs are found by master, and numbered by the digits that follow
# the name pattern in the instance name, as in u_store.bank_3.u_ram.
proc sram_instances {master pattern count} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    if {![regexp -nocase "${pattern}\\D*(\\d+)" [$inst getName] -> number]} {
      utl::error FLW 10 "SRAM [$inst getName] ($master) has no number after '$pattern'"
    }
    set number [scan $number %d]
    if {[dict exists $found $number]} {
      utl::error FLW 11 "SRAMs [[dict get $found $number] getName] and [$inst getName] share number $number"
    }
    dict set found $number $inst
  }
  set instances {}
  for {set number 0} {$number < $count} {incr number} {
    if {![dict exists $found $number]} {
      utl::error FLW 12 "no $master instance numbered $number after '$pattern'"
    }
    lappend instances [dict get $found $number]
  }
  if {[dict size $found] != $count} {
    utl::error FLW 13 "[dict size $found] instances of $master, expected $count"
  }
  return $instances
}

set itt  [sram_instances $::env(ITT_MASTER)  $::env(ITT_NAME)  2]
set bank [sram_instances $::env(BANK_MASTER) $::env(BANK_NAME) 8]
foreach inst [concat $itt $bank] {
  puts [format "SRAM %-40s %s" [$inst getName] [[$inst getMaster] getName]]
}

# ----------------------------------------------------------------------
# SRAM band
# ----------------------------------------------------------------------

# Three groups from west to east: store group A, the ITT pair and store
# group B. Each group is two columns facing a channel, the west column
# mirrored (MY) so that its pins on the left edge turn east, the east
# column unturned (R0). A store column stacks two banks, south first.
set columns {
  {0 west bank {0 1}}
  {0 east bank {2 3}}
  {1 west itt  {0}}
  {1 east itt  {1}}
  {2 west bank {4 5}}
  {2 east bank {6 7}}
}

set bank_master [[ord::get_db] findMaster $::env(BANK_MASTER)]
set itt_master  [[ord::get_db] findMaster $::env(ITT_MASTER)]
set macro_width [$bank_master getWidth]
if {[$itt_master getWidth] != $macro_width} {
  utl::error FLW 14 "ITT and bank SRAMs differ in width, the columns assume one width"
}

# Stacked banks sit one step above the bank height, 43.2 um apart.
set stack_pitch  [snap [$bank_master getHeight] $step_y up]
set stack_height [expr {$stack_pitch + [$bank_master getHeight]}]

set channel     [dbu $::env(CHANNEL_WIDTH)]
set group_gap   [dbu $::env(GROUP_GAP)]
set group_width [expr {2 * $macro_width + $channel}]
set band_width  [expr {3 * $group_width + 2 * $group_gap}]

# The band is centred in x and hangs from the north band.
set band_x      [snap [expr {[$core xMin] + ([$core dx] - $band_width) / 2}] $step_x nearest]
set band_bottom [snap [expr {[$core yMax] - [dbu $::env(NORTH_BAND)] - $stack_height}] $step_y down]
set band_top    [expr {$band_bottom + $stack_height}]

# The east column is rounded outward, so a channel is never narrower
# than CHANNEL_WIDTH.
proc column_x {group side} {
  global band_x group_width group_gap macro_width channel step_x
  set west [snap [expr {$band_x + $group * ($group_width + $group_gap)}] $step_x nearest]
  if {$side eq "west"} {
    return $west
  }
  return [snap [expr {$west + $macro_width + $channel}] $step_x up]
}

foreach column $columns {
  lassign $column group side kind numbers
  set x [column_x $group $side]
  set orientation [expr {$side eq "west" ? "MY" : "R0"}]
  set y $band_bottom
  foreach number $numbers {
    set inst [lindex [set $kind] $number]
    place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $y]] \
      -orientation $orientation -exact
    $inst setPlacementStatus LOCKED
    set y [expr {$y + $stack_pitch}]
  }
}

# ----------------------------------------------------------------------
# Macro legality
# ----------------------------------------------------------------------

set macros [concat $itt $bank]
foreach inst $macros {
  set box  [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
      [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    utl::error FLW 20 "SRAM $name lies outside the core"
  }
  if {[$box xMin] % $step_x || [$box yMin] % $step_y} {
    utl::error FLW 21 "SRAM $name is off the placement grid at ([microns [$box xMin]], [microns [$box yMin]])"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set near [$other getBBox]
    if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] &&
        [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      utl::error FLW 22 "SRAMs $name and [$other getName] overlap"
    }
  }
}

# ----------------------------------------------------------------------
# Rows, taps and keep-outs
# ----------------------------------------------------------------------

# Rows are cut back by the halo around every SRAM, which is the
# keep-out for standard cells.
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# A row piece under 14 um beside a macro gets no tap, and its cells
# would break the well-tap rule.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] < [dbu $::env(TAP_ROW_MIN)]} {
    utl::error FLW 23 "row [$row getName] is [microns [$box dx]] um long, under $::env(TAP_ROW_MIN) um"
  }
}

# The channels carry no placement blockage. One with a density limit
# was emptied by legalization (wire length +38%), and a soft one cost
# 38 ps of slack without easing the channel mouths.
foreach group {0 1 2} {
  set channel_width [expr {[column_x $group east] - [column_x $group west] - $macro_width}]
  puts [format "channel %d  %s um between SRAMs" $group [microns $channel_width]]
}

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

source $::env(PDN_TCL)

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

# Returns the signal ports whose names match one of the glob patterns.
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

set north [ports_matching $::env(PINS_NORTH)]
set south [ports_matching $::env(PINS_SOUTH)]
set west  [ports_matching $::env(PINS_WEST)]
set west  [lsearch -all -inline -exact -not $west $::env(PIN_CLOCK)]

set unplaced [llength [ports_matching *]]
incr unplaced -[expr {[llength $north] + [llength $south] + [llength $west] + 1}]
if {$unplaced} {
  utl::error FLW 30 "$unplaced ports belong to no edge"
}

set_io_pin_constraint -pin_names $north -region top:*
set_io_pin_constraint -pin_names $south -region bottom:*
set_io_pin_constraint -pin_names $west  -region left:*

# The clock enters at the middle of the west edge, beside the root gates.
set middle [expr {$die_height / 2}]
set span   [expr {$::env(PIN_CLOCK_SPAN) / 2}]
set_io_pin_constraint -pin_names $::env(PIN_CLOCK) \
  -region left:[expr {$middle - $span}]-[expr {$middle + $span}]

# Ports that drive nothing yet, such as scan_in before stitching, would
# otherwise gather in the die corners.
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance $::env(PIN_CORNER_AVOIDANCE)

# ----------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] scan_swap.tcl]

# ----------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------

check_supplies -floorplanning

puts [format "core      %s x %s um" [microns [$core dx]] [microns [$core dy]]]
set band_east [tcl::mathfunc::max {*}[lmap inst $macros {[$inst getBBox] xMax}]]
puts [format "band      x %s to %s, y %s to %s um" [microns $band_x] [microns $band_east] \
  [microns $band_bottom] [microns $band_top]]
puts [format "north     %s um, south %s um" [microns [expr {[$core yMax] - $band_top}]] \
  [microns [expr {$band_bottom - [$core yMin]}]]]
foreach inst $macros {
  set box [$inst getBBox]
  puts [format "%-40s %-4s %9s %9s" [$inst getName] [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
}
report_design_area

write_stage floorplan
