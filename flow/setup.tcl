# ======================================================================
# setup.tcl   libraries and shared checks of every stage
# ======================================================================

set_thread_count $::env(NUM_CORES)

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE)

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# Every warning while the SDC is read fails the stage, so a constraint
# whose object list matches nothing can never pass unnoticed.
proc read_constraints {} {
  utl::teeStringBegin
  read_sdc $::env(FUNC_SDC)
  set messages [utl::teeStringEnd]
  set warnings [regexp -all -inline -line {^\[WARNING.*$} $messages]
  if {[llength $warnings]} {
    utl::error FLW 1 "$::env(FUNC_SDC) gave [llength $warnings] warning(s), first: [lindex $warnings 0]"
  }
}

# check_setup prints nothing on a fully constrained design.
proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
  set messages [string trim [utl::teeStringEnd]]
  if {$messages ne ""} {
    utl::error FLW 2 "constraints are incomplete:\n$messages"
  }
}

# ----------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------

proc set_wires {} {
  source $::env(SET_RC_TCL)
  set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_routing_layers -signal $layers -clock $layers
}

# ----------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------

proc check_supplies {args} {
  global_connect
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        if {$open < 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr open
      }
    }
  }
  if {$open} {
    utl::error FLW 3 "$open supply pins are unconnected"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$args
  }
}

proc write_stage {name} {
  set folder $::env(STAGE_DIR)
  write_db  $folder/$::env(DESIGN).odb
  write_def $folder/$::env(DESIGN).def
  puts "stage $name written to $folder"
}
