# ======================================================================
# eco.tcl   shared steps of the functional ECOs
# ======================================================================

source [file join [file dirname [info script]] stage.tcl]

# ----------------------------------------------------------------------
# Lookups
# ----------------------------------------------------------------------

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 120 "ECO: no instance $name"
  }
  return $inst
}

proc eco_pin_net {name pin} {
  set net [[[eco_inst $name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 121 "ECO: $name/$pin is not connected"
  }
  return $net
}

# The net behind an input port's buffers, which is where the block's own
# logic reads the port.
proc eco_port_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 122 "ECO: no port $port"
  }
  set net [$bterm getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm Y] getNet]
  }
}

# ----------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------

# Each new cell starts at the middle of the pins that it connects, high
# fanout nets such as scan_en left out, and detailed placement then finds
# it a legal site nearby.
proc eco_place_near {inst} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && [$other_inst getPlacementStatus] ne "NONE"} {
        set box [$other_inst getBBox]
        incr x [$box xMin]
        incr y [$box yMin]
        incr count
      }
    }
  }
  if {$count} {
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  }
  $inst setPlacementStatus PLACED
}

# Moves one input pin to another net, and notes both nets for rerouting.
proc eco_reconnect {iterm net} {
  lappend ::eco_touched [$iterm getNet] $net
  $iterm disconnect
  $iterm connect $net
}

# ----------------------------------------------------------------------
# Placement and routing of the change
# ----------------------------------------------------------------------

# Only the new cells move. Every cell of the routed database is locked
# while detailed placement or repair works on the new ones, and set back
# afterwards.
proc eco_lock {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $::eco_created $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc eco_unlock {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc eco_legalize {} {
  global_connect
  set locked [eco_lock]
  detailed_placement
  eco_unlock $locked
  check_placement -verbose
}

# Repair may only buffer or size what the change added: the new cells
# and the nets that they connect. Everything else is marked as not to be
# touched while it runs.
proc eco_protect {state} {
  set block [ord::get_db_block]
  set free [dict create]
  foreach inst $::eco_created {
    dict set free inst:[$inst getName] 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set free net:[[$iterm getNet] getName] 1
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![dict exists $free inst:[$inst getName]]} {
      $inst setDoNotTouch $state
    }
  }
  foreach net [$block getNets] {
    if {![dict exists $free net:[$net getName]] && [$net getSigType] eq "SIGNAL"} {
      $net setDoNotTouch $state
    }
  }
}

# Runs a repair command on the change alone, and takes the cells that it
# adds into the change.
proc eco_repair {command} {
  set block [ord::get_db_block]
  set existing [dict create]
  foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
  }
  eco_protect 1
  set locked [eco_lock]
  uplevel #0 $command
  eco_unlock $locked
  eco_protect 0
  set added 0
  foreach inst [$block getInsts] {
    if {![dict exists $existing [$inst getName]]} {
      lappend ::eco_created $inst
      incr added
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          lappend ::eco_touched [$iterm getNet]
        }
      }
    }
  }
  return $added
}

# Wires of the touched nets are removed and routed again, the rest stay.
proc eco_route {} {
  global_route -start_incremental
  foreach net [lsort -unique $::eco_touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -verbose

  set reports $::env(STAGE_DIR)
  detailed_route \
    -output_drc $reports/route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -or_seed $::env(ROUTE_SEED) \
    -verbose 1
  set violations [llength [regexp -all -inline -line {^\s*violation type:} [exec cat $reports/route_drc.rpt]]]
  puts "router violations: $violations"
  return $violations
}

proc eco_write {name violations} {
  write_stage $name
  extract_parasitics -ext_model_file $::env(RC_RULES) -for_timing
  write_reports
  write_figures $name [list \
    eco_cells_added   [llength $::eco_created] \
    router_violations $violations]
}

set ::eco_created {}
set ::eco_touched {}
