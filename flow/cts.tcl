# ======================================================================
# cts.tcl   clock gates, clock tree and repair after the tree
# ======================================================================

source [file join [file dirname [info script]] stage.tcl]

read_db $::env(PLACE_DB)
read_constraints
set_clocked_wires

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------
# Root clock gates
# ----------------------------------------------------------------------

set clock_port [$block findBTerm $::env(PIN_CLOCK)]
set clock_net  [$clock_port getNet]

set root_gates {}
foreach pattern $::env(ROOT_GATES) {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    utl::error FLW 60 "no clock gate matches '$pattern'"
  }
  foreach inst $found {
    if {[[$inst findITerm CLK] getNet] ne $clock_net} {
      utl::error FLW 61 "root gate [$inst getName] is not clocked from port $::env(PIN_CLOCK)"
    }
  }
  lappend root_gates {*}$found
}

# With ROOT_GATE_SITE = pin the gates stand in one column just inside
# the core, centred on the clock pin, which keeps the ungated wire from
# the pin shortest. With ROOT_GATE_SITE = sinks each gate stands at the
# mean position of the registers and gates that it drives. Either way
# they are legalized with everything else below.
set pin_box  [[lindex [$clock_port getBPins] 0] getBBox]
set pin_y    [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set row_step [[[lindex [$block getRows] 0] getSite] getHeight]
set gate_x   [expr {[$core xMin] + round($::env(ROOT_GATE_OFFSET) * $dbu)}]
set gate_y   [expr {$pin_y - [llength $root_gates] * $row_step / 2}]

foreach inst $root_gates {
  set x $gate_x
  set y $gate_y
  if {$::env(ROOT_GATE_SITE) eq "sinks"} {
    set sx 0.0
    set sy 0.0
    set n 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] lx ly
        set sx [expr {$sx + $lx}]
        set sy [expr {$sy + $ly}]
        incr n
      }
    }
    set x [expr {round($sx / $n)}]
    set y [expr {round($sy / $n)}]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts [format "root gate %-40s %8.3f %8.3f" [$inst getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  incr gate_y $row_step
}

# ----------------------------------------------------------------------
# Clock gate sizes
# ----------------------------------------------------------------------

# The RTL's wrapper instantiates ICGx1, which takes 50 to 65 ps to drive
# the first buffer of its subtree. Root gates and leaf gates are given
# stronger cells of the same function before the tree is built.
set db [ord::get_db]
set root_master [$db findMaster $::env(ROOT_GATE_CELL)]
set leaf_master [$db findMaster $::env(LEAF_GATE_CELL)]
set resized 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  if {$inst in $root_gates} {
    $inst swapMaster $root_master
  } else {
    $inst swapMaster $leaf_master
  }
  incr resized
}
puts "clock gates: $resized sized, [llength $root_gates] of them root gates"
detailed_placement

# Legal now, and kept where they are by the repairs that follow.
foreach inst $root_gates {
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------
# Ungated branch, taken off the port net
# ----------------------------------------------------------------------

# Registers clocked straight from the port, and (with FREE_BRANCH_GATES)
# the clock gates other than the root gates that hang there, form the
# ungated branch. The tree builder would balance them against the gated
# trees, whose insertion delay is set by the root gates and the leaf
# gates behind them, and pads each of their leaves with a chain of its
# own large buffers, which toggle in every cycle. With CLOCK_FREE_BRANCH
# set, they are taken off the port net while the gated trees are built,
# get a tree of their own, and that tree's root is delayed by one chain
# of small cells at the clock pin, so that the branch's port registers
# meet the mean arrival of the other port registers. The padding is then
# paid once, in small cells, rather than once for each leaf.
proc clock_pin_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return ""
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master isSequential] && ![string match ICG* [$master getName]]}]
}

set free_registers {}
set free_gates {}
if {$::env(CLOCK_FREE_BRANCH)} {
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[is_register $inst]} {
      lappend free_registers $inst
    } elseif {$::env(FREE_BRANCH_GATES) && [string match ICG* [[$inst getMaster] getName]] && $inst ni $root_gates} {
      lappend free_gates $inst
    }
  }
  foreach inst [concat $free_registers $free_gates] {
    [clock_pin_of $inst] disconnect
  }
  puts "ungated branch: [llength $free_registers] registers and [llength $free_gates] clock gates taken off $::env(PIN_CLOCK)"
}

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# The SRAM clock pins stay on the tree while it is built. This builder
# gives each of them a leaf buffer of its own beside the pin and
# balances it with the registers of the same gate, so no separate macro
# tree arises.
proc build_tree {args} {
  clock_tree_synthesis {*}$args \
    -root_buf $::env(CTS_ROOT_BUFFER) \
    -buf_list $::env(CTS_BUFFERS) \
    -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) \
    -max_skew $::env(CTS_MAX_SKEW) \
    -max_slew $::env(CTS_TARGET_SLEW) \
    -max_sink_slew $::env(CTS_MAX_SLEW)
}
build_tree

# ----------------------------------------------------------------------
# Tree of the ungated branch
# ----------------------------------------------------------------------

proc mean_arrival {insts} {
  set sum 0.0
  set n 0
  foreach inst $insts {
    set pin [get_pins "[$inst getName]/[[[clock_pin_of $inst] getMTerm] getName]"]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $late]} {
      utl::error FLW 91 "no clock arrival at [$inst getName]"
    }
    set sum [expr {$sum + $late}]
    incr n
  }
  return [expr {$sum / $n}]
}

# Port registers of the clock: registers whose data or scan input an
# input port reaches, or that reach an output port, and that the clock
# of PIN_CLOCK reaches.
proc port_registers {} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach pin [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat -pin_levels 0] \
                      [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    # Asynchronous reset and set pins do not make a port register.
    if {[regexp {RESET|SET} [get_property $pin lib_pin_name]]} {
      continue
    }
    set inst [$block findInst [get_property [get_property $pin instance] full_name]]
    if {$inst eq "NULL" || ![is_register $inst]} {
      continue
    }
    set clocks [get_property [get_pins [$inst getName]/[[[clock_pin_of $inst] getMTerm] getName]] clocks]
    if {[lsearch -exact [lmap clock $clocks {get_property $clock full_name}] $::env(PIN_CLOCK)] >= 0} {
      dict set found $inst 1
    }
  }
  return [dict keys $found]
}

proc new_cell {master_name name input_net output_net x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

if {$::env(CLOCK_FREE_BRANCH)} {
  # Root of the branch beside the clock pin, driven from the port net.
  set free_net [odb::dbNet_create $block $::env(FREE_BRANCH_NET)]
  $free_net setSigType CLOCK
  set feed_net [odb::dbNet_create $block "$::env(FREE_BRANCH_NET)_feed"]
  $feed_net setSigType CLOCK
  set root_x [expr {$gate_x + round(2.0 * $dbu)}]
  set root [new_cell $::env(FREE_BRANCH_ROOT) "$::env(FREE_BRANCH_NET)_root" $feed_net $free_net $root_x $pin_y]
  new_cell $::env(FREE_BRANCH_DELAY) "$::env(FREE_BRANCH_NET)_delay_0" $clock_net $feed_net $root_x $pin_y
  foreach inst [concat $free_registers $free_gates] {
    [clock_pin_of $inst] connect $free_net
  }

  # Gates on the branch get their trees first, so that the branch's own
  # tree balances their registers with the ungated ones.
  if {[llength $free_gates]} {
    set gate_nets {}
    foreach gate $free_gates {
      lappend gate_nets [[[$gate findITerm GCLK] getNet] getName]
    }
    build_tree -clk_nets $gate_nets
  }
  build_tree -clk_nets [$free_net getName]
  set_propagated_clock [all_clocks]

  # Delay chain: one cell is in place; more are added at the clock pin
  # end until the mean arrival of the branch's port registers is nearest
  # that of the other port registers of the clock, which keeps both
  # within the port-register skew bar.
  set ports [port_registers]
  set on_branch [dict create]
  foreach inst $free_registers {
    dict set on_branch $inst 1
  }
  # Registers behind the branch's gates sit on the gates' tree nets.
  foreach gate $free_gates {
    set stack [list [[$gate findITerm GCLK] getNet]]
    while {[llength $stack]} {
      set net [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} {
          continue
        }
        dict set on_branch $inst 1
        if {![is_register $inst] && ![[$inst getMaster] isBlock]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend stack [$out getNet]
            }
          }
        }
      }
    }
  }
  set branch_ports {}
  set other_ports {}
  foreach inst $ports {
    if {[dict exists $on_branch $inst]} {
      lappend branch_ports $inst
    } else {
      lappend other_ports $inst
    }
  }
  puts "ungated branch: [llength $branch_ports] of its registers and [llength $other_ports] others are port registers"
  set count 1
  set previous {}
  while 1 {
    estimate_parasitics -placement
    set target [mean_arrival $other_ports]
    set mean   [mean_arrival $branch_ports]
    set error  [expr {$mean - $target}]
    puts [format "ungated branch: %d delay cells, port registers' mean arrival %.1f ps against %.1f ps" \
            $count $mean $target]
    if {$error >= 0 || $count >= $::env(FREE_BRANCH_MAX_DELAY_CELLS)} {
      break
    }
    set previous $error
    # A new first cell, between the port net and the chain.
    set first_net [odb::dbNet_create $block "$::env(FREE_BRANCH_NET)_delay_net_$count"]
    $first_net setSigType CLOCK
    set first [$block findInst "$::env(FREE_BRANCH_NET)_delay_[expr {$count - 1}]"]
    [$first findITerm A] disconnect
    [$first findITerm A] connect $first_net
    new_cell $::env(FREE_BRANCH_DELAY) "$::env(FREE_BRANCH_NET)_delay_$count" $clock_net $first_net $root_x $pin_y
    incr count
  }
  # The last cell went one too far if the error before it was smaller.
  if {$previous ne "" && -$previous < $error} {
    incr count -1
    set first [$block findInst "$::env(FREE_BRANCH_NET)_delay_$count"]
    set next_net [[$first findITerm Y] getNet]
    set next [lindex [lmap iterm [$next_net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}] 0]
    [$next findITerm A] disconnect
    [$next findITerm A] connect $clock_net
    odb::dbInst_destroy $first
    odb::dbNet_destroy $next_net
    estimate_parasitics -placement
    puts [format "ungated branch: %d delay cells, port registers' mean arrival %.1f ps against %.1f ps" \
            $count [mean_arrival $branch_ports] [mean_arrival $other_ports]]
  }
  global_connect
}

# ----------------------------------------------------------------------
# Port-register trim
# ----------------------------------------------------------------------

# Port budgets count from the mean clock arrival at the port registers,
# and the registers of each leaf net arrive within a few ps of each
# other, but the builder's skew limit lets whole leaves differ by more.
# Each leaf net whose port registers arrive more than PORT_TRIM ps before
# the mean of all port registers, earliest first, gets one buffer in
# front of those registers, placed among them, of the size in
# PORT_TRIM_CELLS that gives the lowest port-register skew; it is
# taken back if no size lowers the skew.
proc port_skew {ports} {
  set mean [mean_arrival $ports]
  set worst 0.0
  foreach inst $ports {
    set worst [expr {max($worst, abs([mean_arrival [list $inst]] - $mean))}]
  }
  return [list $mean $worst]
}

if {$::env(PORT_TRIM) > 0} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set ports [port_registers]
  lassign [port_skew $ports] mean worst
  puts [format "port registers: %d, mean arrival %.1f ps, skew %.1f ps before the trim" [llength $ports] $mean $worst]
  set by_net [dict create]
  foreach inst $ports {
    dict lappend by_net [[[clock_pin_of $inst] getNet] getName] $inst
  }
  # Earliest leaves first; a trim stays only if it lowers the skew.
  set order {}
  dict for {net_name insts} $by_net {
    lappend order [list [mean_arrival $insts] $net_name]
  }
  set trimmed 0
  set tried 0
  foreach entry [lsort -real -index 0 $order] {
    lassign $entry arrival net_name
    if {$arrival >= $mean - $::env(PORT_TRIM)} {
      break
    }
    set insts [dict get $by_net $net_name]
    set pins {}
    set x 0.0
    set y 0.0
    foreach inst $insts {
      set clock_pin [clock_pin_of $inst]
      lappend pins [get_pins [$inst getName]/[[$clock_pin getMTerm] getName]]
      lassign [$inst getLocation] ix iy
      set x [expr {$x + $ix}]
      set y [expr {$y + $iy}]
    }
    set n [llength $insts]
    set buffer [insert_buffer -buffer_cell [lindex $::env(PORT_TRIM_CELLS) 0] -load_pins $pins \
      -location [list [expr {$x / $n / $dbu}] [expr {$y / $n / $dbu}]] \
      -buffer_name port_trim_$tried -net_name port_trim_net_$tried]
    incr tried
    set buffer [$block findInst [get_full_name $buffer]]
    # Each size in turn; the one that gives the lowest skew is kept.
    set best_worst $worst
    set best_cell ""
    foreach cell $::env(PORT_TRIM_CELLS) {
      $buffer swapMaster [[ord::get_db] findMaster $cell]
      estimate_parasitics -placement
      lassign [port_skew $ports] new_mean new_worst
      if {$new_worst < $best_worst - 0.1} {
        set best_worst $new_worst
        set best_mean  $new_mean
        set best_cell  $cell
      }
    }
    if {$best_cell ne ""} {
      $buffer swapMaster [[ord::get_db] findMaster $best_cell]
      estimate_parasitics -placement
      puts [format "port trim: %d port registers of %s at %.1f ps, %s, skew %.1f to %.1f ps" \
              $n $net_name $arrival $best_cell $worst $best_worst]
      set mean  $best_mean
      set worst $best_worst
      incr trimmed
      continue
    }
    set new_worst [lindex [port_skew $ports] 1]
    # Taken back: the registers return to their leaf net.
    set trim_net [[$buffer findITerm Y] getNet]
    set leaf_net [$block findNet $net_name]
    foreach inst $insts {
      set clock_pin [clock_pin_of $inst]
      $clock_pin disconnect
      $clock_pin connect $leaf_net
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $trim_net
    estimate_parasitics -placement
    puts [format "port trim: %s at %.1f ps taken back (skew %.1f ps with it)" $net_name $arrival $new_worst]
  }
  estimate_parasitics -placement
  lassign [port_skew $ports] mean worst
  puts [format "port registers: %d leaf nets trimmed, mean arrival %.1f ps, skew %.1f ps after the trim" $trimmed $mean $worst]
  global_connect
}

# ----------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------

# Port budgets count from the mean clock arrival at the registers, so
# the SDC is read again now that the tree exists.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
check_clocked_constraints

estimate_parasitics -placement

set reports $::env(STAGE_DIR)
report_cts -out_file $reports/cts.rpt
report_clock_skew -setup -digits 1 >  $reports/clock.rpt
report_clock_skew -hold  -digits 1 >> $reports/clock.rpt
foreach corner {ss ff} {
  report_clock_latency -corner $corner -digits 1 >> $reports/clock.rpt
}
report_checks -path_delay max -corner ss -group_path_count 10 -format end > $reports/before_repair.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -format end >> $reports/before_repair.rpt
puts [exec cat $reports/clock.rpt]

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use $::env(HOLD_CELLS)
detailed_placement
check_placement -verbose

check_supplies
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

write_reports
write_figures cts
write_stage cts
