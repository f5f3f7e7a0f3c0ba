# ============================================================================
# ore_slice.func.sdc    Slice constraints, functional mode
# ============================================================================

source /opt/signoff/sdc.tcl
source [file join [file dirname [file normalize [info script]]] ore_grade.tcl]

# ----------------------------------------------------------------------------
# Clock and mode
# ----------------------------------------------------------------------------

create_clock -name clk -period $::ore_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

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

# The SRAM has a typical view only, so its delays and its setup and hold
# margins take 10% both ways.
set sram [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -early 0.90 $sram
set_timing_derate -cell_delay -late  1.10 $sram
set_timing_derate -cell_check -early 1.10 $sram
set_timing_derate -cell_check -late  1.10 $sram

# ----------------------------------------------------------------------------
# Port budgets, half the period on each side of the slice boundary
# ----------------------------------------------------------------------------

set outside [at_mean_arrival clk]
set budget  [ore_budget slice]

# completion beat from the crossbar
set_input_delay  {*}$outside -max $budget [get_ports {beat_valid beat_port* beat_queue* beat_seq* beat_event* beat_dest* beat_first beat_last}]
set_output_delay {*}$outside -max $budget [get_ports beat_ready]

# release towards the arbiter
set_output_delay {*}$outside -max $budget [get_ports {rel_valid rel_event* rel_dest* rel_more}]
set_input_delay  {*}$outside -max $budget [get_ports rel_ready]

# sequence request and grant
set_input_delay  {*}$outside -max $budget [get_ports {req_valid req_queue* gnt_ready}]
set_output_delay {*}$outside -max $budget [get_ports {req_ready gnt_valid gnt_num*}]

# status
set_output_delay {*}$outside -max $budget [get_ports stat_*]

# reset, configuration and scan
set_input_delay  {*}$outside -max $budget [get_ports {core_reset frag_reserve* scan_en scan_in*}]
set_output_delay {*}$outside -max $budget [get_ports scan_out*]

# every port is registered inside, so the early side has no outside margin
set_input_delay  {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -min 0 [all_outputs]
