# ======================================================================
# shift.sdc   scan shift mode constraints of hortensia_itp
# ======================================================================
# Times in ps, loads in fF.

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 35 [get_clocks {clk pclk}]
set_clock_uncertainty -hold   8 [get_clocks {clk pclk}]

# ----------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM Liberty is a typical view only, so the macros get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_*]

# ----------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------

# The tester holds scan_en high for the whole shift, which also opens
# every clock gate through its SE pin.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------

# Same drivers and loads as in functional mode.
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports pclk]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {fetch_* btb* upd_*} -filter "direction == input"]
set_load 3 [get_ports {fetch_* btb*} -filter "direction == output"]
set_load 5 [get_ports upd_credit]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports apb_* -filter "direction == input"]
set_load 2 [get_ports apb_* -filter "direction == output"]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {rst_n presetn}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports scan_en]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports scan_in*]
set_load 2 [get_ports scan_out*]

# ----------------------------------------------------------------------
# clk ports
# ----------------------------------------------------------------------

# Every port gets 40% of the shift period. The tester holds the
# functional inputs and ignores the functional outputs, but they stay
# timed so that no endpoint is left unconstrained.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set clk_inputs  [get_ports {fetch_* btb* upd_*} -filter "direction == input"]
set clk_outputs [get_ports {fetch_* btb* upd_*} -filter "direction == output"]
set_input_delay  {*}$outside -min    0 $clk_inputs
set_input_delay  {*}$outside -max 4000 $clk_inputs
set_output_delay {*}$outside -min    0 $clk_outputs
set_output_delay {*}$outside -max 4000 $clk_outputs

# Scan chains 0 to 7
set chain_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$outside -min    0 $chain_inputs
set_input_delay  {*}$outside -max 4000 $chain_inputs
set_output_delay {*}$outside -min    0 $chain_outputs
set_output_delay {*}$outside -max 4000 $chain_outputs

# ----------------------------------------------------------------------
# pclk ports
# ----------------------------------------------------------------------

set outside [at_mean_arrival pclk]

# APB slave
set_input_delay  {*}$outside -min    0 [get_ports apb_* -filter "direction == input"]
set_input_delay  {*}$outside -max 4000 [get_ports apb_* -filter "direction == input"]
set_output_delay {*}$outside -min    0 [get_ports apb_* -filter "direction == output"]
set_output_delay {*}$outside -max 4000 [get_ports apb_* -filter "direction == output"]

# Scan chain 8
set_input_delay  {*}$outside -min    0 [get_ports {scan_in[8]}]
set_input_delay  {*}$outside -max 4000 [get_ports {scan_in[8]}]
set_output_delay {*}$outside -min    0 [get_ports {scan_out[8]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[8]}]

# ----------------------------------------------------------------------
# Asynchronous inputs and crossings
# ----------------------------------------------------------------------

# rst_n and presetn feed only the two-flop reset synchronizers, so their
# arrival is bounded instead of given a budget.
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n presetn}]

# The synchronizers release the resets, so the removal check on the raw
# inputs carries no meaning.
set_false_path -hold -from [get_ports {rst_n presetn}]

# The chains do not cross domains, but the functional data pins of the
# scan flops stay timed, so the crossings keep the same bounds as in
# functional mode.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]

# The tester drives the two clocks from separate pins with no fixed phase.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Same bound from pclk to clk.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]

# No fixed phase in this direction either.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
