# ======================================================================
# scan_stitch.tcl   scan chains stitched by location
# ======================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------
# Flops by clock
# ----------------------------------------------------------------------

set clock_of [dict create]
foreach clock [lsort -unique $::env(SCAN_CLOCKS)] {
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
    set name [[sta::sta_to_db_inst $cell] getName]
    if {[dict exists $clock_of $name] && [dict get $clock_of $name] ne $clock} {
      utl::error FLW 50 "register $name is clocked by both [dict get $clock_of $name] and $clock"
    }
    dict set clock_of $name $clock
  }
}

set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $clock_of $name]} {
    utl::error FLW 51 "scan flop $name is clocked by none of $::env(SCAN_CLOCKS)"
  }
  dict lappend flops [dict get $clock_of $name] $inst
}

# ----------------------------------------------------------------------
# Synchronizer first stages
# ----------------------------------------------------------------------

# A flop whose D comes from a register of the other clock, through
# buffers or inverters at most, is the first stage of a synchronizer. A
# chain must not end on one, because its scan output would then cross
# into the other domain.
proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach other [$net getITerms] {
    if {![$other isOutputSignal]} {
      continue
    }
    set inst [$other getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return [driver_of [$inst findITerm A]]
    }
    return $inst
  }
  return NULL
}

set first_stage [dict create]
dict for {clock instances} $flops {
  foreach inst $instances {
    set source [driver_of [$inst findITerm D]]
    if {$source eq "NULL" || ![dict exists $clock_of [$source getName]]} {
      continue
    }
    if {[dict get $clock_of [$source getName]] ne $clock} {
      dict set first_stage [$inst getName] 1
    }
  }
}
puts "scan stitch: [dict size $first_stage] synchronizer first stages"

# ----------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------

# A chain runs east along the lower half of its flops and back west
# along the upper half, so both of its ends lie near the west edge,
# where the scan ports are.
proc serpentine {instances} {
  set by_y [lsort -integer -index 2 [lmap inst $instances {list $inst {*}[$inst getLocation]}]]
  set half [expr {[llength $by_y] / 2}]
  set lower [lsort -integer -increasing -index 1 [lmap entry [lrange $by_y 0 [expr {$half - 1}]] {
    list [lindex $entry 0] [lindex $entry 1]
  }]]
  set upper [lsort -integer -decreasing -index 1 [lmap entry [lrange $by_y $half end] {
    list [lindex $entry 0] [lindex $entry 1]
  }]]
  return [lmap entry [concat $lower $upper] {lindex $entry 0}]
}

# Flops behind one clock gate stay together, and the groups follow one
# another from west to east. A link between two gate branches needs a
# hold delay, so this keeps such links to one per group.
proc by_gate {instances} {
  set groups [dict create]
  foreach inst $instances {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }

  set order {}
  dict for {net members} $groups {
    set x_sum 0.0
    foreach member $members {
      set x_sum [expr {$x_sum + [lindex [$member getLocation] 0]}]
    }
    lappend order [list $net [expr {$x_sum / [llength $members]}]]
  }

  set chain {}
  foreach entry [lsort -real -index 1 $order] {
    lappend chain {*}[serpentine [dict get $groups [lindex $entry 0]]]
  }
  return $chain
}

# A clock with several chains has its flops cut into bands of equal
# count from south to north, one chain each.
proc split_by_y {instances count} {
  set by_y [lmap entry [lsort -integer -index 1 [lmap inst $instances {
    list $inst [lindex [$inst getLocation] 1]
  }]] {lindex $entry 0}]
  set total [llength $by_y]
  set bands {}
  for {set band 0} {$band < $count} {incr band} {
    set first [expr {$band * $total / $count}]
    set last  [expr {($band + 1) * $total / $count - 1}]
    lappend bands [lrange $by_y $first $last]
  }
  return $bands
}

# The last flop that is no first stage moves to the end of the chain.
proc move_first_stage_off_end {chain first_stage} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {![dict exists $first_stage [[lindex $chain $index] getName]]} {
      set last [lindex $chain $index]
      return [concat [lreplace $chain $index $index] [list $last]]
    }
  }
  utl::error FLW 52 "a chain holds synchronizer first stages only"
}

set chain_clocks $::env(SCAN_CLOCKS)
set bands [dict create]
foreach clock [lsort -unique $chain_clocks] {
  if {![dict exists $flops $clock]} {
    utl::error FLW 53 "no scan flop on $clock"
  }
  set count [llength [lsearch -all -exact $chain_clocks $clock]]
  dict set bands $clock [split_by_y [dict get $flops $clock] $count]
}

set chains {}
foreach clock $chain_clocks {
  set members [lindex [dict get $bands $clock] 0]
  dict set bands $clock [lrange [dict get $bands $clock] 1 end]
  lappend chains [move_first_stage_off_end [by_gate $members] $first_stage]
}

# ----------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------

proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    utl::error FLW 54 "no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_qn]
    $iterm connect $net
  }
  return $net
}

# scan_out leaves its tie cell. A tie cell that then drives nothing is
# removed.
proc free_scan_output {name} {
  set net [port_net $name]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      utl::error FLW 55 "$name also feeds [[$iterm getInst] getName], so it is no plain tie output"
    }
    set tie [$iterm getInst]
    $iterm disconnect
    set used 0
    foreach pin [$tie getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $tie
    }
  }
  return $net
}

set buffer_master [$db findMaster $::env(SCAN_OUT_BUFFER)]
set report [open $::env(STAGE_DIR)/scan_chains.txt w]

set number 0
foreach chain $chains clock $chain_clocks {
  set previous [port_net "scan_in\[$number\]"]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  set out_net [free_scan_output "scan_out\[$number\]"]
  set buffer  [odb::dbInst_create $block $buffer_master scan_out_buffer_$number]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation {*}[[lindex $chain end] getLocation]
  $buffer setPlacementStatus PLACED

  puts $report "chain $number $clock [llength $chain]"
  foreach inst $chain {
    puts $report "  [$inst getName]"
  }
  puts "scan chain $number on $clock: [llength $chain] flops"
  incr number
}
close $report

global_connect

# ----------------------------------------------------------------------
# Chain checks
# ----------------------------------------------------------------------

foreach clock [lsort -unique $chain_clocks] {
  set lengths {}
  foreach chain $chains chain_clock $chain_clocks {
    if {$chain_clock eq $clock} {
      lappend lengths [llength $chain]
    }
  }
  if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    utl::error FLW 56 "chains on $clock are unbalanced: $lengths"
  }
}

set chained [tcl::mathop::+ {*}[lmap chain $chains {llength $chain}]]
set total   [tcl::mathop::+ {*}[lmap clock [dict keys $flops] {llength [dict get $flops $clock]}]]
if {$chained != $total} {
  utl::error FLW 57 "$chained of $total scan flops are on a chain"
}
