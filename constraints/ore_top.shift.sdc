# ============================================================================
# ore_top.shift.sdc    Top constraints, scan shift mode
# ============================================================================

source /opt/signoff/sdc.tcl
source [file join [file dirname [file normalize [info script]]] ore_grade.tcl]

# ----------------------------------------------------------------------------
# Clocks and mode
# ----------------------------------------------------------------------------

create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  10 [get_clocks {clk pclk}]

# Shift mode holds scan_en high for the whole test.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Environment and derates
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late  1.05
set_timing_derate -net_delay  -early 0.95
set_timing_derate -net_delay  -late  1.05

# ----------------------------------------------------------------------------
# clk ports, 4 ns of the 10 ns shift period
# ----------------------------------------------------------------------------

set core [at_mean_arrival clk]

set pclk_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set pclk_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[35]}]
set core_inputs  [delete_from_list [all_inputs -no_clocks] [get_ports {rst_n presetn}]]
set core_inputs  [delete_from_list $core_inputs $pclk_inputs]
set core_outputs [delete_from_list [all_outputs] $pclk_outputs]

# completion, release, sequence, scan inputs, scan outputs of chains 0 to
# 34 and the enable
set_input_delay  {*}$core -max 4000 $core_inputs
set_input_delay  {*}$core -min 0    $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0    $core_outputs

# ----------------------------------------------------------------------------
# pclk ports
# ----------------------------------------------------------------------------

set apb [at_mean_arrival pclk]

# APB slave and the output of chain 35, which ends on the pclk registers
set_input_delay  {*}$apb -max 4000 $pclk_inputs
set_input_delay  {*}$apb -min 0    $pclk_inputs
set_output_delay {*}$apb -max 4000 $pclk_outputs
set_output_delay {*}$apb -min 0    $pclk_outputs

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# rst_n and presetn are asserted at any time and released through the
# two-flop reset synchronizers, so only their wire delay is bounded.
set_max_delay $::ore_period -ignore_clock_latency -from [get_ports {rst_n presetn}]

# The synchronizers take the release, so the ports have no hold check.
set_false_path -hold -from [get_ports {rst_n presetn}]

# ----------------------------------------------------------------------------
# clk and pclk together
# ----------------------------------------------------------------------------

# The tester drives clk and pclk from one shift clock in phase, so the two
# are timed as related clocks. Chain 35 passes from the clk registers to the
# pclk registers through a lockup latch on clk.

# No chain passes from pclk to clk. The paths that do are the functional
# crossings, and they end on the D pins of scan flops, which take SI in this
# mode. They keep the functional mode's bound of one core period. Their hold
# checks stand whatever scan_en is, but the clk registers are clocked 300 ps
# after the pclk registers at the slow corner and 210 ps at the fast corner
# (run R11), so these have none here.
set_max_delay $::ore_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
