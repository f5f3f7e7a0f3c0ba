# ============================================================================
# fast_clock.sdc    Stand-in constraints with clk at 40 or 50 ps
# ============================================================================

# A flop, three buffers and a flop take far more than the 50 ps (800mhz) or
# 40 ps (1ghz) given here, so every corner and mode must show negative setup
# slack. The period comes from the grade file, as in the design's own
# constraints, so the run stops when the grade does not reach the timer.
source [file join [file dirname [file normalize [info script]]] .. .. .. constraints ore_grade.tcl]

create_clock -name clk  -period [expr {$ore_period / 25}] [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  10 [get_clocks {clk pclk}]
set_case_analysis 0 [get_ports scan_en]
