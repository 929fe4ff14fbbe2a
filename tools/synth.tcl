# ======================================================================
# synth.tcl   gatesyn synthesis of hortensia_itp
# ======================================================================

# Output folder, constraints and RTL files
lassign $argv out_dir sdc
set rtl_files [lrange $argv 2 end]
file mkdir $out_dir

set_thread_count 4

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

# Slow corner, RVT ahead of LVT. The first file sets the units (ps, fF),
# and the SRAM views, which are in ns, come last.
set nldm $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set liberty {}
foreach vt {RVT LVT} {
    foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                   AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SEQ_%s_SS_nldm_220123.lib} {
        lappend liberty $nldm/asap7sc7p5t_[format $group $vt]
    }
}
lappend liberty $nldm/fakeram_256x128.lib $nldm/fakeram_256x64.lib
read_liberty $liberty

set lef $env(FLOW_HOME)/platforms/asap7/lef
read_lef -tech $lef/asap7_tech_1x_201209.lef
read_lef -library [list $lef/asap7sc7p5t_28_R_1x_220121a.lef $lef/asap7sc7p5t_28_L_1x_220121a.lef \
                        $lef/fakeram_256x128.lef $lef/fakeram_256x64.lef]
flow_source $env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Cells the flow cannot use. The platform bars the smallest drive
# strengths and the scan flops, which the flow swaps in after the
# floorplan. DFFHQx4 and the falling-edge flops have no scan twin, and
# the design has no latch. Clock gates come only from the RTL wrapper,
# since no gating is inferred.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL*}

# ----------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------

# Registers keep their RTL names and polarity, and equal or constant
# ones are not merged, so that sign-off and the equivalence check can
# pair every flop with its RTL register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Each constant output gets its own tie cell, so that scan stitching can
# take scan_out over without touching other nets.
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# ----------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------

read_rtl -top hortensia_itp $rtl_files
read_sdc -read_dir /opt/signoff $sdc

# ----------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------

# Paths are built 5% longer than the SDC derates make them, which leaves
# placement some room at about 1% of area.
set_layout_estimate -figures {derate 0.05}

synthesize -effort high -stages $out_dir/stages

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

write_netlist $out_dir/hortensia_itp.v
write_register_record $out_dir/hortensia_itp.registers.tsv

report_results > $out_dir/synth_report.txt
report_estimate -path_count 4 >> $out_dir/synth_report.txt
report_checks -path_count 20 -format end >> $out_dir/synth_report.txt
report_checks -path_count 3 >> $out_dir/synth_report.txt
report_cell_usage > $out_dir/synth_cells.txt
write_cell_counts -netlist $out_dir/hortensia_itp.v -top hortensia_itp $out_dir/synth_counts.txt

# Threshold mix
set mix [dict create R 0 L 0 SL 0]
foreach cell [get_cells *] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> vt]} {
        dict incr mix $vt
    }
}
set total [expr [join [dict values $mix] +]]
set report [open $out_dir/synth_report.txt a]
puts $report "\nThreshold mix of $total standard cells"
dict for {vt count} $mix {
    puts $report [format "  %-4s %7d  %5.1f%%" $vt $count [expr {100.0 * $count / max($total, 1)}]]
}
close $report

# The equivalence jobs read the same libraries.
set listing [open $out_dir/liberty.txt w]
puts $listing [join $liberty \n]
close $listing
