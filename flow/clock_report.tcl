# ======================================================================
# clock_report.tcl   structure of the clk tree by branch, with arrivals
# ======================================================================
#
# Reads a clocked stage's database (CLOCK_DB) and walks the clk net from
# its port. Every cell reached before the first clock gate is part of
# the ungated trunk. Each branch is then listed with the buffers and
# levels that feed it and the clock arrival at its pins at SS (late)
# and FF (early):
#
#   root gates       the gates named by ROOT_GATES, and each one's subtree
#   leaf gates       other clock gates hung on the trunk
#   port registers   ungated registers within PORT_BAND um of the north
#                    or south core edge
#   other registers  the other ungated registers
#   SRAM clocks      the macros' clock pins
#
# It also writes the power of the trunk, of the gates on it and of all
# clock buffers, with the SDC's clock activity (every clock net toggles
# in each cycle, gated ones too), to clock_power.rpt. These figures
# compare structures; idle and workload power are the idle-ratio
# check's (make stage-idle-ratio on the same database). A netlist and
# DEF of the stage are written for that check.
#
# Wires are extracted on a routed database, and estimated otherwise.
# Output goes to CLOCK_REPORT_DIR.

source [file join [file dirname [info script]] stage.tcl]

read_clocked_stage $::env(CLOCK_DB)
# Wires: extracted on a routed database, else estimated from global
# routing or from placement.
if {[design_is_routed]} {
  extract_parasitics -ext_model_file $::env(RC_RULES) -for_timing
  set wires "extracted"
} elseif {![catch {estimate_parasitics -global_routing}]} {
  set wires "estimated from global routing"
} else {
  estimate_parasitics -placement
  set wires "estimated from placement"
}

set out_dir $::env(CLOCK_REPORT_DIR)
file mkdir $out_dir
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set band  [expr {round($::env(PORT_BAND) * $dbu)}]

proc is_root_gate {name} {
  foreach pattern $::env(ROOT_GATES) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc is_register_inst {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master isSequential] && ![string match ICG* [$master getName]]}]
}

proc kind_of {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]}                       { return sram }
  if {[string match ICG* $name]}               { return gate }
  if {[string match {DFF*} $name] || [string match {SDF*} $name] || [string match {DLL*} $name] || [string match {DHL*} $name]} {
    return register
  }
  return buffer
}

# Clock pin and output of a buffer or gate.
proc clock_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# ----------------------------------------------------------------------
# Walk
# ----------------------------------------------------------------------

# Each entry of sinks: kind, group, level (buffers from the port or from
# its gate), instance, clock iterm.
set sinks {}
set trunk_buffers {}
array set buffer_level {}
array set buffer_group {}

proc walk {net level group trunk} {
  global sinks trunk_buffers buffer_level buffer_group
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set kind [kind_of $inst]
    if {$kind eq "buffer"} {
      set buffer_level([$inst getName]) [expr {$level + 1}]
      set buffer_group([$inst getName]) $group
      if {$trunk} {
        lappend trunk_buffers $inst
      }
      walk [clock_output $inst] [expr {$level + 1}] $group $trunk
    } elseif {$kind eq "gate" && [[$iterm getMTerm] getName] eq "CLK"} {
      if {$trunk} {
        set gate_group [expr {[is_root_gate [$inst getName]] ? "root:[$inst getName]" : "leaf gates on trunk"}]
        lappend sinks [list gate trunk $level $inst $iterm]
        walk [clock_output $inst] 0 $gate_group 0
      } else {
        lappend sinks [list gate $group $level $inst $iterm]
        walk [clock_output $inst] $level $group 0
      }
    } elseif {$kind eq "register" || $kind eq "sram"} {
      lappend sinks [list $kind $group $level $inst $iterm]
    }
  }
}

set clock_net [[$block findBTerm $::env(PIN_CLOCK)] getNet]
walk $clock_net 0 trunk 1

# ----------------------------------------------------------------------
# Groups of the trunk's sinks
# ----------------------------------------------------------------------

proc trunk_class {kind inst} {
  global core band
  if {$kind eq "gate"} {
    return [expr {[is_root_gate [$inst getName]] ? "root gates" : "leaf gates on trunk"}]
  }
  if {$kind eq "sram"} {
    return "SRAM clocks on trunk"
  }
  lassign [$inst getLocation] x y
  if {$y > [$core yMax] - $band} {
    return "north port registers"
  }
  if {$y < [$core yMin] + $band} {
    return "south port registers"
  }
  return "other ungated registers"
}

set report [open $out_dir/clock_tree.rpt w]
puts $report "clock tree of $::env(PIN_CLOCK) in $::env(CLOCK_DB)"
puts $report "wires: $wires"
puts $report ""

set n_trunk [llength $trunk_buffers]
set trunk_levels 0
foreach inst $trunk_buffers {
  set trunk_levels [expr {max($trunk_levels, $buffer_level([$inst getName]))}]
}
puts $report [format "ungated trunk: %d buffers, %d levels" $n_trunk $trunk_levels]
set masters {}
foreach inst $trunk_buffers {
  dict incr masters [[$inst getMaster] getName]
}
puts $report "  cells: $masters"
puts $report ""

# Per class of trunk sink, and per root-gate subtree: count, levels,
# arrival at SS (late, rise) and FF (early, rise), and the box of the
# pins.
proc summary {title entries} {
  global dbu
  set n [llength $entries]
  if {!$n} { return }
  set levels {}
  set ss {}
  set ff {}
  set xs {}
  set ys {}
  foreach entry $entries {
    lassign $entry kind group level inst iterm
    lappend levels $level
    set pin [get_pins [pin_name $iterm]]
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      utl::error FLW 90 "no clock arrival at [pin_name $iterm]"
    }
    lappend ss $late
    lappend ff $early
    lassign [$inst getLocation] x y
    lappend xs [expr {double($x) / $dbu}]
    lappend ys [expr {double($y) / $dbu}]
  }
  set mean [expr {[tcl::mathop::+ {*}$ss] / double($n)}]
  return [format "%-36s %6d  levels %2d-%-2d  SS %6.1f-%6.1f (mean %6.1f)  FF %6.1f-%6.1f  x %5.1f-%5.1f y %5.1f-%5.1f" \
            $title $n [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels] \
            [tcl::mathfunc::min {*}$ss] [tcl::mathfunc::max {*}$ss] $mean \
            [tcl::mathfunc::min {*}$ff] [tcl::mathfunc::max {*}$ff] \
            [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
            [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}

array set by_class {}
array set by_root {}
foreach entry $sinks {
  lassign $entry kind group level inst iterm
  if {$group eq "trunk"} {
    lappend by_class([trunk_class $kind $inst]) $entry
  } elseif {[string match root:* $group]} {
    lappend by_root($group,$kind) $entry
  } else {
    set key "${kind}s behind leaf gates on trunk"
    lappend by_class($key) $entry
  }
}

puts $report "sinks of the trunk (levels are trunk buffers from the port; arrivals in ps at the clock pin)"
foreach class [lsort [array names by_class]] {
  puts $report "  [summary $class $by_class($class)]"
}
puts $report ""
puts $report "root-gate subtrees (levels are buffers below the gate)"
foreach key [lsort [array names by_root]] {
  puts $report "  [summary $key $by_root($key)]"
}
puts $report ""

# What each trunk buffer feeds: R root gates, L other gates, F ungated
# registers. Buffers that feed no root gate exist only for the ungated
# loads, and those that feed one load through a chain only delay.
proc feeds {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set kind [kind_of $inst]
    if {$kind eq "buffer"} {
      lappend found {*}[feeds [clock_output $inst]]
    } elseif {$kind eq "gate"} {
      lappend found [expr {[is_root_gate [$inst getName]] ? "R" : "L"}]
    } else {
      lappend found F
    }
  }
  return [lsort -unique $found]
}
array set by_feed {}
foreach inst $trunk_buffers {
  incr by_feed([join [feeds [clock_output $inst]] ""])
}
puts $report "trunk buffers by what they feed (R root gates, L other gates, F ungated registers)"
foreach key [lsort [array names by_feed]] {
  puts $report [format "  %-4s %4d" $key $by_feed($key)]
}
puts $report ""

# Buffers of the trunk by level, with their position and the kinds of
# sink that each one feeds, for the first levels.
puts $report "trunk buffers by level (x, y in um; fanout)"
foreach inst [lsort -command {apply {{a b} {
    global buffer_level
    expr {$buffer_level([$a getName]) - $buffer_level([$b getName])}}}} $trunk_buffers] {
  lassign [$inst getLocation] x y
  set net [clock_output $inst]
  puts $report [format "  L%-2d %-44s %-22s %7.1f %7.1f  fanout %d" \
    $buffer_level([$inst getName]) [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {[llength [$net getITerms]] - 1}]]
}
close $report

# ----------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------

# Registers of clk that an input port reaches or that reach an output
# port, and the largest distance of their clock arrival from the mean,
# late at SS and early at FF.
set port_pins {}
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
  lappend port_pins $pin
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  lappend port_pins $pin
}
set port_insts {}
foreach pin $port_pins {
  if {[regexp {RESET|SET} [get_property $pin lib_pin_name]]} {
    continue
  }
  set inst [get_property [get_property $pin instance] full_name]
  set odb_inst [$block findInst $inst]
  if {$odb_inst eq "NULL" || ![is_register_inst $odb_inst]} {
    continue
  }
  set clock_pin "$inst/CLK"
  set net [get_nets -quiet -of_objects [get_pins -quiet $clock_pin]]
  if {![llength $net]} {
    continue
  }
  dict set port_insts $inst 1
}
set late {}
set early {}
foreach inst [dict keys $port_insts] {
  set pin [get_pins $inst/CLK]
  set clocks [get_property $pin clocks]
  if {[lsearch -exact [lmap c $clocks {get_property $c full_name}] $::env(PIN_CLOCK)] < 0} {
    continue
  }
  lappend late  [list [get_property $pin arrival_max_rise] $inst]
  lappend early [list [get_property $pin arrival_min_rise] $inst]
}
proc spread {pairs} {
  set values [lmap pair $pairs {lindex $pair 0}]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  set worst 0.0
  set name ""
  foreach pair $pairs {
    lassign $pair value inst
    if {abs($value - $mean) > $worst} {
      set worst [expr {abs($value - $mean)}]
      set name "$inst at [format %.1f $value]"
    }
  }
  return [format "%.1f ps (mean %.1f, %s)" $worst $mean $name]
}
set report [open $out_dir/clock_tree.rpt a]
puts $report ""
puts $report "port registers of $::env(PIN_CLOCK): [llength $late]"
puts $report "  port skew at SS: [spread $late]"
puts $report "  port skew at FF: [spread $early]"
close $report

# ----------------------------------------------------------------------
# Clock power by group, with the SDC's activity
# ----------------------------------------------------------------------

set power [open $out_dir/clock_power.rpt w]
proc group_power {insts} {
  if {![llength $insts]} { return 0.0 }
  set names {}
  foreach inst $insts { lappend names [$inst getName] }
  utl::teeStringBegin
  report_power -corner ss -instances [get_cells $names] -digits 6
  set text [utl::teeStringEnd]
  set total 0.0
  foreach line [split $text \n] {
    if {[regexp {^\s*([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+(\S+)\s*$} $line -> internal switching leakage sum name]} {
      set total [expr {$total + $sum}]
    }
  }
  return $total
}
set all_clock_cells {}
foreach {name} [array names buffer_level] {
  lappend all_clock_cells [$block findInst $name]
}
puts $power [format "trunk buffers        %3d cells  %.4f mW" $n_trunk [expr {[group_power $trunk_buffers] * 1e3}]]
set root_gates {}
foreach entry $sinks {
  lassign $entry kind group level inst iterm
  if {$kind eq "gate" && $group ne "trunk"} {
    continue
  }
  if {$kind eq "gate"} {
    lappend root_gates $inst
  }
}
puts $power [format "gates on the trunk   %3d cells  %.4f mW" [llength $root_gates] [expr {[group_power $root_gates] * 1e3}]]
puts $power [format "all clock buffers   %4d cells  %.4f mW" [llength $all_clock_cells] [expr {[group_power $all_clock_cells] * 1e3}]]
close $power

puts [exec cat $out_dir/clock_tree.rpt]
puts [exec cat $out_dir/clock_power.rpt]

# ----------------------------------------------------------------------
# Netlist and DEF of the stage, for the idle-ratio check
# ----------------------------------------------------------------------

write_verilog -remove_cells $::env(TAP_CELL) $out_dir/$::env(DESIGN).v
write_def $out_dir/$::env(DESIGN).def
