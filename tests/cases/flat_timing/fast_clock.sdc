# ============================================================================
# fast_clock.sdc    Stand-in constraints with clk at 40 ps
# ============================================================================

# A flop, three buffers and a flop take far more than 40 ps, so every
# corner and mode must show negative setup slack.

create_clock -name clk  -period 40    [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  10 [get_clocks {clk pclk}]
set_case_analysis 0 [get_ports scan_en]
