# ============================================================================
# ore_top.func.sdc    Top constraints, functional mode
# ============================================================================

source /opt/signoff/sdc.tcl
source [file join [file dirname [file normalize [info script]]] ore_grade.tcl]

# ----------------------------------------------------------------------------
# Clocks and mode
# ----------------------------------------------------------------------------

create_clock -name clk  -period $::ore_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  10 [get_clocks {clk pclk}]

# Functional mode runs with scan disabled. Shift timing, at 10 ns, is the
# shift mode's own.
set_case_analysis 0 [get_ports scan_en]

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
# clk interfaces
# ----------------------------------------------------------------------------

set core [at_mean_arrival clk]

# completion ports, west
set_input_delay  {*}$core -max [ore_budget cmp] [get_ports -filter "direction == input"  cmp*]
set_output_delay {*}$core -max [ore_budget cmp] [get_ports -filter "direction == output" cmp*]

# release ports, east
set_input_delay  {*}$core -max [ore_budget rel] [get_ports -filter "direction == input"  rel*]
set_output_delay {*}$core -max [ore_budget rel] [get_ports -filter "direction == output" rel*]

# sequence request and grant, south
set_input_delay  {*}$core -max [ore_budget seq_req] [get_ports {seq_req_valid seq_req_queue*}]
set_output_delay {*}$core -max [ore_budget seq_req] [get_ports seq_req_ready]
set_input_delay  {*}$core -max [ore_budget seq_gnt] [get_ports seq_gnt_ready]
set_output_delay {*}$core -max [ore_budget seq_gnt] [get_ports {seq_gnt_valid seq_gnt_num*}]

# scan inputs, scan outputs of chains 0 to 34 and the enable
set core_scan_out [delete_from_list [get_ports scan_out[*]] [get_ports scan_out[35]]]
set_input_delay  {*}$core -max [ore_budget scan] [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core -max [ore_budget scan] $core_scan_out

# ----------------------------------------------------------------------------
# pclk interfaces
# ----------------------------------------------------------------------------

set apb [at_mean_arrival pclk]

# APB slave, south
set_input_delay  {*}$apb -max $::ore_apb_budget [get_ports -filter "direction == input"  apb_*]
set_output_delay {*}$apb -max $::ore_apb_budget [get_ports -filter "direction == output" apb_*]

# Chain 35 ends on the pclk registers, so its output takes the APB clock
# and budget.
set_output_delay {*}$apb -max $::ore_apb_budget [get_ports scan_out[35]]

# ----------------------------------------------------------------------------
# Early side of every clocked port
# ----------------------------------------------------------------------------

set clocked_inputs  [all_inputs -no_clocks]
set clocked_inputs  [delete_from_list $clocked_inputs [get_ports {rst_n presetn}]]
set pclk_inputs     [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set pclk_outputs    [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[35]}]

set_input_delay  {*}$core -min 0 [delete_from_list $clocked_inputs $pclk_inputs]
set_output_delay {*}$core -min 0 [delete_from_list [all_outputs] $pclk_outputs]
set_input_delay  {*}$apb  -min 0 $pclk_inputs
set_output_delay {*}$apb  -min 0 $pclk_outputs

# scan_en also reaches the pclk registers, so it takes the APB clock beside
# clk. These come last, since a delay set without -add_delay would drop them.
set_input_delay  {*}$apb -max $::ore_apb_budget -add_delay [get_ports scan_en]
set_input_delay  {*}$apb -min 0    -add_delay [get_ports scan_en]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# rst_n and presetn are asserted at any time and released through the
# two-flop reset synchronizers, so only their wire delay is bounded. The
# core reset enters pclk this way, from its port.
set_max_delay $::ore_period -ignore_clock_latency -from [get_ports {rst_n presetn}]

# The synchronizers take the release, so the ports have no hold check.
set_false_path -hold -from [get_ports {rst_n presetn}]

# ----------------------------------------------------------------------------
# Crossings between clk and pclk
# ----------------------------------------------------------------------------

# Acknowledges and read data go from clk to pclk, the acknowledge through a
# two-flop synchronizer. One core period keeps the bits of a word together.
set_max_delay $::ore_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]

# Register requests and their held data go from pclk to clk, the request
# through a two-flop synchronizer, under the same bound.
set_max_delay $::ore_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]

# The clocks have no phase relation, so a hold check across them means
# nothing. The synchronizers take the metastable case.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Same for the return direction.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
