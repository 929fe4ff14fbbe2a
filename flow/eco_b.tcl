# ======================================================================
# eco_b.tcl   ECO B, per-thread prediction barrier
# ======================================================================

source [file join [file dirname [info script]] eco.tcl]
read_clocked_stage $::env(START_DB)

set block [ord::get_db_block]
source $::env(ECO_CELLS)

# ----------------------------------------------------------------------
# Existing nets at the cut
# ----------------------------------------------------------------------

# Registers give QN, so the cut logic takes their complements where its
# port name ends in _n. The reset synchronizers' QN are the active-high
# resets.
set apb_slave u_control.u_apb_slave
set cut [dict create \
  pclk          [eco_pin_net $apb_slave.pending\$_DFF_P_ CLK] \
  preset_active [eco_pin_net u_control.u_preset_sync.stage2\$_DFF_PN0_ QN] \
  apb_psel      [eco_port_net apb_psel] \
  apb_pwrite    [eco_port_net apb_pwrite] \
  apb_pstrb     [eco_port_net {apb_pstrb[0]}] \
  apb_pprot     [eco_port_net {apb_pprot[0]}] \
  pending_n     [eco_pin_net $apb_slave.pending\$_DFF_P_ QN] \
  pready_n      [eco_pin_net $apb_slave.apb_pready\$_DFF_P_ QN] \
  reset         [eco_pin_net u_reset_sync.stage2\$_DFF_PN0_ QN] \
  rsp_valid_n   [eco_pin_net u_fetch.u_rsp_fifo.rsp_valid\$_SDFFE_PP0P_ QN] \
  rsp_ready     [eco_port_net fetch_rsp_ready] \
  f2_thread_n   [eco_pin_net u_fetch.f2_thread\$_DFF_P_ QN]]
for {set bit 0} {$bit < 10} {incr bit} {
  dict set cut "apb_word\[$bit\]" [eco_port_net "apb_paddr\[[expr {$bit + 2}]\]"]
}
for {set bit 0} {$bit < 2} {incr bit} {
  dict set cut "apb_pwdata\[$bit\]" [eco_port_net "apb_pwdata\[$bit\]"]
}
for {set bit 0} {$bit < 4} {incr bit} {
  dict set cut "outstanding_n\[$bit\]" [eco_pin_net [format {u_fetch.outstanding\[%d\]$_SDFF_PP0_} $bit] QN]
}

# The F3 hit register takes the forced miss: its old input becomes the
# cut's input and the cut's output drives the register.
set hit_register [eco_inst u_fetch.f3_hit\$_SDFF_PP0_]
set hit_pin      [$hit_register findITerm D]
dict set cut f3_hit_in [$hit_pin getNet]
dict set cut f3_hit_out [odb::dbNet_create $block eco_b_f3_hit]
eco_reconnect $hit_pin [dict get $cut f3_hit_out]

# Read data bits 0, 1, 8 and 9 take an OR of their old input and the
# BARRIER word.
set or2 [[ord::get_db] findMaster OR2x2_ASAP7_75t_R]
foreach bit {0 1 8 9} index {0 1 2 3} {
  set register [eco_inst [format {%s.apb_prdata\[%d\]$_SDFF_PP0_} $apb_slave $bit]]
  set pin      [$register findITerm D]
  set term     [odb::dbNet_create $block "eco_b_read_bits_$index"]
  set merged   [odb::dbNet_create $block "eco_b_read_data_$bit"]
  set gate     [odb::dbInst_create $block $or2 "eco_b_read_or_$bit"]
  [$gate findITerm A] connect [$pin getNet]
  [$gate findITerm B] connect $term
  [$gate findITerm Y] connect $merged
  eco_reconnect $pin $merged
  dict set cut "read_bits\[$index\]" $term
  lappend ::eco_created $gate
}

# ----------------------------------------------------------------------
# Cells of the cut logic
# ----------------------------------------------------------------------

# Registers take the names that synthesis gives the changed RTL, found
# in its register record, so that sign-off and the equivalence check
# pair them by name.
set record [dict create]
set listing [open $::env(REGISTER_RECORD)]
foreach line [split [read $listing] \n] {
  if {[string match #* $line] || [llength [split $line \t]] < 3} {
    continue
  }
  lassign [split $line \t] source fate instance
  dict set record $source $instance
}
close $listing

set register_names [dict create \
  barrier_control u_control.u_apb_slave.barrier \
  active_stage1   u_control.u_active_sync.stage1 \
  active_stage2   u_control.u_active_sync.stage2 \
  barrier_stage1  u_control.u_barrier_sync.stage1 \
  barrier         u_control.u_barrier_sync.stage2 \
  popped          u_barrier.popped \
  barrier_seen    u_barrier.barrier_seen \
  remaining       u_barrier.remaining \
  drained         u_barrier.drained]

# Synchronizer flops share the leaf clock of the ENABLE synchronizer,
# the count flops that of the request counter they follow.
set clocks [dict create \
  u_control.u_barrier_sync [eco_pin_net u_control.u_enable_sync.stage1\$_DFF_P_ CLK] \
  u_barrier                [eco_pin_net {u_fetch.outstanding\[0\]$_SDFF_PP0_} CLK]]

set scan_map [dict create {*}[string map {: " "} $::env(SCAN_FLOP_MAP)]]
set nets     [dict create]
set flops    [dict create]

proc cut_net {name} {
  upvar cut cut nets nets block block
  if {[dict exists $cut $name]} {
    return [dict get $cut $name]
  }
  if {![dict exists $nets $name]} {
    dict set nets $name [odb::dbNet_create $block "eco_b_$name"]
  }
  return [dict get $nets $name]
}

foreach entry $eco_cells {
  lassign $entry name cell pins
  set master_name $cell
  if {[regexp {^(\w+)(\[\d+\])?(\$\S+)$} $name -> base index suffix]} {
    if {![dict exists $register_names $base]} {
      utl::error FLW 131 "ECO B: no name for register $name"
    }
    set source [dict get $register_names $base]$index
    if {![dict exists $record $source]} {
      utl::error FLW 137 "ECO B: $source is not in the register record"
    }
    set name [string map {[ \\[ ] \\]} [dict get $record $source]]
    regexp {^([A-Z]+x\d+)(_ASAP7_75t_\w+)$} $cell -> kind flavor
    if {![dict exists $scan_map $kind]} {
      utl::error FLW 132 "ECO B: $cell has no scan flop"
    }
    set master_name [dict get $scan_map $kind]$flavor
  } else {
    set name eco_b_$name
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 133 "ECO B: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]

  foreach {pin net_name} $pins {
    if {$pin eq "CLK"} {
      if {$net_name eq "pclk"} {
        set net [dict get $cut pclk]
      } elseif {[string match u_control.u_barrier_sync.* $name]} {
        set net [dict get $clocks u_control.u_barrier_sync]
      } else {
        set net [dict get $clocks u_barrier]
      }
    } else {
      set net [cut_net $net_name]
    }
    [$inst findITerm $pin] connect $net
  }
  if {[$master isSequential]} {
    dict set flops $name $inst
  }
  lappend ::eco_created $inst
}

# Every cut port must have met a net of the database.
foreach {port direction} $eco_ports {
  if {$port ni {pclk clk} && ![dict exists $cut $port]} {
    utl::error FLW 134 "ECO B: cut port $port has no net"
  }
}

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

# Each group of new flops is spliced into the chain right after an
# existing flop of its clock, and takes that flop's scan enable. No
# group ends on a synchronizer's first stage.
# Repair may have put buffers between a flop and the next scan input,
# so the link is followed through them.
proc scan_inputs {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $iterm
    } elseif {$depth > 0 && [regexp {^(BUF|HB)} [$master getName]]} {
      set output [[$iterm getInst] findITerm Y]
      lappend found {*}[scan_inputs [$output getNet] [expr {$depth - 1}]]
    }
  }
  return $found
}

proc splice_chain {after names} {
  upvar flops flops
  set previous [eco_inst $after]
  set out_net  [[$previous findITerm QN] getNet]
  set next_pins [scan_inputs $out_net 4]
  if {[llength $next_pins] != 1} {
    utl::error FLW 135 "ECO B: $after does not lead a chain link"
  }
  set link $out_net
  foreach name $names {
    set flop [dict get $flops $name]
    [$flop findITerm SI] connect $link
    set link [[$flop findITerm QN] getNet]
    lappend ::eco_touched $link
  }
  eco_reconnect [lindex $next_pins 0] $link
  lappend ::eco_touched $out_net
}

proc flop_names {pattern} {
  upvar flops flops
  return [lsort -dictionary [dict keys $flops $pattern]]
}

splice_chain $apb_slave.pending\$_DFF_P_ [concat \
  [flop_names u_control.u_apb_slave.barrier*] \
  [flop_names u_control.u_active_sync.stage1*] \
  [flop_names u_control.u_active_sync.stage2*]]
splice_chain u_control.u_enable_sync.stage2\$_DFF_P_ [concat \
  [flop_names u_control.u_barrier_sync.stage1*] \
  [flop_names u_control.u_barrier_sync.stage2*]]
splice_chain {u_fetch.outstanding\[3\]$_SDFF_PP0_} [flop_names u_barrier.*]

if {[dict size $flops] != 23} {
  utl::error FLW 136 "ECO B: [dict size $flops] new flops, 23 expected"
}

# ----------------------------------------------------------------------
# Placement, hold and routing
# ----------------------------------------------------------------------

foreach inst $::eco_created {
  eco_place_near $inst
}
puts "ECO B: [llength $::eco_created] cells added"
eco_legalize

# One leaf of the tree cannot take a dozen more sinks within the clock
# slew limit, so each new flop moves to the leaf of the ungated tree of
# its clock whose registers lie nearest and that keeps its slew (below),
# at most two new flops a leaf, and is placed among those registers,
# which keeps the leaf's wire short.
# The small pclk tree can have no leaf level, only one net from its root
# buffer to its registers, and that net then takes all of its clock's new
# flops. Nets nearer the root drive clock gates, which count as
# registers, and their arrival is far earlier than a leaf's.
proc leaf_nets {clock} {
  set leaves [tree_nets "clknet_leaf_*" $clock]
  if {[llength $leaves] == 0} {
    set leaves [tree_nets "clknet_*" $clock]
  }
  if {[llength $leaves] == 0} {
    utl::error FLW 138 "ECO B: no leaf nets of clock $clock"
  }
  return $leaves
}

# Leaf names alone do not tell the trees apart, because the leaves of a
# gated tree of clk can also end in _clk. A net is on the ungated tree
# when its drivers lead back to the clock port through buffers only.
proc on_ungated_tree {net clock} {
  for {set depth 0} {$depth < 100} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $clock} {
        return 1
      }
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq {} || $net eq "NULL"} {
      return 0
    }
  }
  return 0
}

proc tree_nets {pattern clock} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {![string match $pattern [$net getName]] || ![on_ungated_tree $net $clock]} {
      continue
    }
    set x 0
    set y 0
    set sinks 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$master isSequential]
          && ![string match ICG* [$master getName]]} {
        set box [[$iterm getInst] getBBox]
        incr x [$box xMin]
        incr y [$box yMin]
        incr sinks
      }
    }
    if {$sinks} {
      lappend leaves [list $net [expr {$x / $sinks}] [expr {$y / $sinks}]]
    }
  }
  return $leaves
}

proc flop_clock {flop} {
  return [expr {[string match *pclk* [[[$flop findITerm CLK] getNet] getName]] ? "pclk" : "clk"}]
}

set leaves [dict create clk [leaf_nets clk] pclk [leaf_nets pclk]]
dict for {clock nets} $leaves {
  puts "ECO B: [llength $nets] leaf nets on the ungated tree of $clock"
}
set per_leaf [dict create clk 0 pclk 0]
dict for {name flop} $flops {
  dict incr per_leaf [flop_clock $flop]
}
dict for {clock count} $per_leaf {
  set leaf_count [llength [dict get $leaves $clock]]
  dict set per_leaf $clock [expr {max(2, ($count + $leaf_count - 1) / $leaf_count)}]
}

# Worst clock slew at SS over the sinks of a leaf net, in ps.
proc leaf_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew]} {
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}

# A leaf takes a new flop only if its slew at SS stays within
# ECO_LEAF_SLEW with it; the leaves of the tree are sized to their
# loads, so a small leaf buffer may have no room for one more sink far
# from it. The nearest leaf that has room is taken.
set leaf_use [dict create]
dict for {name flop} $flops {
  set pin   [$flop findITerm CLK]
  set clock [flop_clock $flop]
  set box   [$flop getBBox]
  set old_x [$box xMin]
  set old_y [$box yMin]
  set old_net [$pin getNet]
  set candidates {}
  foreach leaf [dict get $leaves $clock] {
    lassign $leaf net x y
    if {[dict exists $leaf_use [$net getName]] && [dict get $leaf_use [$net getName]] >= [dict get $per_leaf $clock]} {
      continue
    }
    lappend candidates [list $net [expr {abs($x - $old_x) + abs($y - $old_y)}] $x $y]
  }
  set placed 0
  set lowest {}
  foreach candidate [lsort -integer -index 1 $candidates] {
    lassign $candidate net distance x y
    $pin disconnect
    $pin connect $net
    $flop setLocation $x $y
    estimate_parasitics -placement
    set slew [leaf_slew $net]
    if {$slew <= $::env(ECO_LEAF_SLEW)} {
      set placed 1
      break
    }
    if {$lowest eq {} || $slew < [lindex $lowest 0]} {
      set lowest [list $slew $candidate]
    }
  }
  # A clock whose every leaf is above the bar already (pclk, one net)
  # takes the leaf where the slew stays lowest.
  if {!$placed} {
    lassign $lowest slew candidate
    lassign $candidate net distance x y
    $pin disconnect
    $pin connect $net
    $flop setLocation $x $y
    puts [format "ECO B: %s on %s, slew %.1f ps, no leaf of %s within %s ps" $name [$net getName] $slew $clock $::env(ECO_LEAF_SLEW)]
  }
  dict incr leaf_use [$net getName]
  lappend ::eco_touched $net
}

# Each new flop takes scan enable from the nearest register of its clock
# leaf. The flops of one chain link lie on several leaves, so the enable
# net of the link would take all of their loads and wires.
dict for {name flop} $flops {
  set box [$flop getBBox]
  set nearest {}
  foreach iterm [[[$flop findITerm CLK] getNet] getITerms] {
    set other [$iterm getInst]
    set enable [$other findITerm SE]
    if {[lsearch -exact $::eco_created $other] >= 0 || $enable eq "NULL" || [$enable getNet] eq "NULL"} {
      continue
    }
    set other_box [$other getBBox]
    set distance [expr {abs([$other_box xMin] - [$box xMin]) + abs([$other_box yMin] - [$box yMin])}]
    if {$nearest eq {} || $distance < [lindex $nearest 0]} {
      set nearest [list $distance [$enable getNet]]
    }
  }
  if {$nearest eq {}} {
    utl::error FLW 139 "ECO B: no register with scan enable on the clock leaf of $name"
  }
  [$flop findITerm SE] connect [lindex $nearest 1]
  lappend ::eco_touched [lindex $nearest 1]
}
puts "ECO B: new flops on [dict size $leaf_use] clock leaves"
eco_legalize

# The cut logic was synthesized without wires, so its nets get the
# slew and capacitance repair of the layout. The new chain links and
# synchronizer stages are short, so hold is repaired with the kit's
# delay cells, once on estimated wires and once more on the routed ones.
estimate_parasitics -placement
set added [eco_repair repair_design]
unset_dont_use $::env(HOLD_CELLS)
incr added [eco_repair "repair_timing -hold -hold_margin $::env(HOLD_MARGIN)"]
set_dont_use $::env(HOLD_CELLS)
puts "ECO B: $added repair and hold cells added"
eco_legalize
set violations [eco_route]

extract_parasitics -ext_model_file $::env(RC_RULES) -for_timing
unset_dont_use $::env(HOLD_CELLS)
set added [eco_repair "repair_timing -hold -hold_margin $::env(HOLD_MARGIN)"]
set_dont_use $::env(HOLD_CELLS)
puts "ECO B: $added hold cells added on routed wires"
if {$added} {
  eco_legalize
  set violations [eco_route]
}

eco_write route $violations
