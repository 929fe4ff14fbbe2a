# ======================================================================
# func.sdc   functional mode constraints of hortensia_itp
# ======================================================================
# Times in ps, loads in fF.

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

create_clock -name clk  -period  1176 [get_ports clk]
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

# Scan shift is off in functional mode. The shift paths are timed by
# shift.sdc.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------

# The core clock comes from a leaf of the core's tree, the APB clock
# from the peripheral fabric.
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports pclk]

# Fetch, BTB and update inputs leave a register of the neighbouring
# unit through a BUFx4. Outputs see that unit's capture flop (0.5 fF)
# and about 15 um of wire.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {fetch_* btb* upd_*} -filter "direction == input"]
set_load 3 [get_ports {fetch_* btb*} -filter "direction == output"]

# upd_credit crosses the core to the branch unit and drives the first
# repeater of that route (0.8 fF) over about 25 um.
set_load 5 [get_ports upd_credit]

# The APB fabric beside the west edge runs at 100 MHz on small buffers.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports apb_* -filter "direction == input"]
set_load 2 [get_ports apb_* -filter "direction == output"]

# Resets come buffered from the reset controller's output flops.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {rst_n presetn}]

# The test controller drives scan_en through a BUFx4 ahead of its tree,
# and the chain ends through BUFx2.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports scan_en]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports scan_in*]
set_load 2 [get_ports scan_out*]

# ----------------------------------------------------------------------
# clk ports
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Fetch port
set fetch_inputs  [get_ports fetch_* -filter "direction == input"]
set fetch_outputs [get_ports fetch_* -filter "direction == output"]
set_input_delay  {*}$outside -min   0 $fetch_inputs
set_input_delay  {*}$outside -max 470 $fetch_inputs
set_output_delay {*}$outside -min   0 $fetch_outputs
set_output_delay {*}$outside -max 530 $fetch_outputs

# BTB read ports
set btb_inputs  [get_ports btb* -filter "direction == input"]
set btb_outputs [get_ports btb* -filter "direction == output"]
set_input_delay  {*}$outside -min   0 $btb_inputs
set_input_delay  {*}$outside -max 420 $btb_inputs
set_output_delay {*}$outside -min   0 $btb_outputs
set_output_delay {*}$outside -max 470 $btb_outputs

# Update port
set update_inputs [get_ports upd_* -filter "direction == input"]
set_input_delay  {*}$outside -min   0 $update_inputs
set_input_delay  {*}$outside -max 640 $update_inputs
set_output_delay {*}$outside -min   0 [get_ports upd_credit]
set_output_delay {*}$outside -max 590 [get_ports upd_credit]

# Scan chains 0 to 7 carry no data in this mode, but stay timed at 40%
# of the period like every port without a budget of its own.
set chain_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$outside -min   0 $chain_inputs
set_input_delay  {*}$outside -max 470 $chain_inputs
set_output_delay {*}$outside -min   0 $chain_outputs
set_output_delay {*}$outside -max 470 $chain_outputs

# ----------------------------------------------------------------------
# pclk ports
# ----------------------------------------------------------------------

set outside [at_mean_arrival pclk]

# APB slave, 40% of the period
set apb_inputs  [get_ports apb_* -filter "direction == input"]
set apb_outputs [get_ports apb_* -filter "direction == output"]
set_input_delay  {*}$outside -min    0 $apb_inputs
set_input_delay  {*}$outside -max 4000 $apb_inputs
set_output_delay {*}$outside -min    0 $apb_outputs
set_output_delay {*}$outside -max 4000 $apb_outputs

# Scan chain 8
set_input_delay  {*}$outside -min    0 [get_ports {scan_in[8]}]
set_input_delay  {*}$outside -max 4000 [get_ports {scan_in[8]}]
set_output_delay {*}$outside -min    0 [get_ports {scan_out[8]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[8]}]

# ----------------------------------------------------------------------
# Asynchronous inputs and crossings
# ----------------------------------------------------------------------

# rst_n and presetn reach only the two-flop reset synchronizers, so
# their arrival is bounded to one clk period instead of given a budget.
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n presetn}]

# The synchronizers time the release, so a removal check on the raw
# inputs has no meaning.
set_false_path -hold -from [get_ports {rst_n presetn}]

# Paths from clk to pclk end in synchronizers or in APB read data that
# is held until its handshake is synchronized. One clk period settles
# the held bits long before the second stage samples.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]

# The two clocks have no fixed phase, so a hold check across them has
# no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Paths from pclk to clk end in synchronizers or in control bits held
# while their synchronized request is in flight. Same bound.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]

# No fixed phase in this direction either.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
