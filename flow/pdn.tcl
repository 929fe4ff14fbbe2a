# ======================================================================
# pdn.tcl   power grid of hortensia_itp
# ======================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------

# The rails follow the cells' supply pins, and the M5 and M6 straps keep
# the kit's sizes. The M7 straps are the block's supply pins: eleven pairs
# at a 21.6 um pitch, which take about 6% of the M7 tracks.
define_pdn_grid -name core -voltage_domains CORE -pins $::env(PDN_TOP_LAYER)

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch  5.40 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch  5.40 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.352 -pitch 21.60 -offset 2.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# V6 cuts at the default pitch stand 34 nm apart, and the rule deck
# wants 45 nm. A pitch of 78 nm on 32 nm cuts leaves 46 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# ----------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------

# The core's M5 straps pass over the SRAMs and drop onto their M4
# supply pins. The halo keeps the M1 and M2 rails clear of the pins.
set halo $::env(MACRO_HALO)
define_pdn_grid -name sram -macro -voltage_domains CORE \
  -cells [list $::env(ITT_MASTER) $::env(BANK_MASTER)] \
  -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
