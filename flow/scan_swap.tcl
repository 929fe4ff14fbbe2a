# ======================================================================
# scan_swap.tcl   replace plain flops by scan flops
# ======================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# The scan enable port may drive nothing yet, so it gets its net here.
set enable_port [$block findBTerm $::env(SCAN_ENABLE)]
if {$enable_port eq "NULL"} {
  utl::error FLW 40 "no port $::env(SCAN_ENABLE)"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $::env(SCAN_ENABLE)]
  $enable_port connect $enable_net
}

# ----------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------

# Each DFFHQNx<n> of any Vt becomes the SDFHx<n> of the same Vt under
# the same name. The SDFH has two more pins, so the master can't be
# swapped in place: a new instance takes over the connections.
set swapped 0
foreach pair $::env(SCAN_FLOP_MAP) {
  lassign [split $pair :] plain scan
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp "^${plain}_(ASAP7_75t_.*)$" $master -> suffix]} {
      continue
    }
    set scan_master [$db findMaster ${scan}_$suffix]
    if {$scan_master eq "NULL"} {
      utl::error FLW 41 "no scan master ${scan}_$suffix for $master"
    }
    set name [$inst getName]
    set flop [odb::dbInst_create $block $scan_master ${name}_scan_swap]
    foreach pin {D CLK QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $enable_net
    odb::dbInst_destroy $inst
    $flop rename $name
    incr swapped
  }
}

global_connect

# ----------------------------------------------------------------------
# Flops left out
# ----------------------------------------------------------------------

# Only flops with an asynchronous clear or set, the reset synchronizers,
# may stay plain. Other flops and latches have no scan twin here.
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFASRHQN* $master]} {
    puts "kept plain: [$inst getName] ($master)"
    incr kept
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    utl::error FLW 42 "[$inst getName] ($master) has no scan replacement"
  }
}
puts "scan swap: $swapped flops replaced, $kept asynchronous flops kept"
