# ======================================================================
# eco_synth.tcl   gatesyn synthesis of an ECO's cut logic
# ======================================================================

# Output netlist, top module and RTL files
lassign $argv netlist top
set rtl_files [lrange $argv 2 end]

set_thread_count 4

# Slow corner, RVT ahead of LVT, as for the block
set nldm $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set liberty {}
foreach vt {RVT LVT} {
    foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                   AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SEQ_%s_SS_nldm_220123.lib} {
        lappend liberty $nldm/asap7sc7p5t_[format $group $vt]
    }
}
read_liberty $liberty

# The same cells as the block, and flops that the scan swap can take
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL* ICG* TIE*}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top $rtl_files
synthesize -effort high
write_netlist $netlist
report_cell_usage
