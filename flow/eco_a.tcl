# ======================================================================
# eco_a.tcl   ECO A, repair insertion of target XOR branch PC
# ======================================================================

source [file join [file dirname [info script]] eco.tcl]
read_clocked_stage $::env(START_DB)

set block [ord::get_db_block]
set xnor  [[ord::get_db] findMaster XNOR2x1_ASAP7_75t_R]
set xor   [[ord::get_db] findMaster XOR2x1_ASAP7_75t_R]

# ----------------------------------------------------------------------
# Loads of the repair fold
# ----------------------------------------------------------------------

# The register ends reached from a pin through single-input cells. With
# all set, any other cell counts as an end too.
proc register_ends {iterm {all 0}} {
  set inst   [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isSequential]} {
    return [list $iterm]
  }
  set inputs [llength [lmap mterm [$master getMTerms] \
    {expr {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" ? 1 : [continue]}}]]
  if {$inputs != 1} {
    return [expr {$all ? [list $iterm] : {}}]
  }
  set ends {}
  set output [[$inst findITerm Y] getNet]
  foreach load [$output getITerms] {
    if {[$load isInputSignal]} {
      lappend ends {*}[register_ends $load $all]
    }
  }
  return $ends
}

# The target register drives the repair fold and the U2 register of the
# training path. Pins that reach no register belong to the fold. A buffer
# or inverter that feeds both is followed, and its fold pins are kept
# with the polarity of its output.
proc fold_loads {net polarity} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set ends [register_ends $iterm]
    if {[llength $ends] == 0} {
      lappend loads [list $iterm $polarity]
    } elseif {[llength $ends] != [llength [register_ends $iterm 1]]} {
      set inst [$iterm getInst]
      set flip [string match INV* [[$inst getMaster] getName]]
      lappend loads {*}[fold_loads [[$inst findITerm Y] getNet] [expr {$flip ? !$polarity : $polarity}]]
    }
  }
  return $loads
}

# ----------------------------------------------------------------------
# Change
# ----------------------------------------------------------------------

# Both registers give QN, so a fold pin on the QN net wants the
# complement of target XOR PC (XNOR of the two QN), and a pin behind an
# inverter wants the true value (XOR). PC bits 1 and 0 are not used.
for {set bit 2} {$bit < 48} {incr bit} {
  set target_net [eco_pin_net [format {u_update.u1_target\[%d\]$_DFF_P_} $bit] QN]
  set pc_net     [eco_pin_net [format {u_update.u1_pc\[%d\]$_DFF_P_} $bit] QN]
  set loads      [fold_loads $target_net 1]
  if {[llength $loads] == 0} {
    utl::error FLW 130 "ECO A: target bit $bit reaches no fold pin"
  }

  foreach polarity {1 0} {
    set pins [lmap load $loads {expr {[lindex $load 1] == $polarity ? [lindex $load 0] : [continue]}}]
    if {[llength $pins] == 0} {
      continue
    }
    set net  [odb::dbNet_create $block "eco_a_repair_target_${bit}_$polarity"]
    set inst [odb::dbInst_create $block [expr {$polarity ? $xnor : $xor}] "eco_a_repair_gate_${bit}_$polarity"]
    [$inst findITerm A] connect $target_net
    [$inst findITerm B] connect $pc_net
    [$inst findITerm Y] connect $net
    foreach iterm $pins {
      eco_reconnect $iterm $net
    }
    eco_place_near $inst
    lappend ::eco_created $inst
    lappend ::eco_touched $target_net $pc_net
  }
}
puts "ECO A: [llength $::eco_created] gates added"

eco_legalize
eco_write route [eco_route]
