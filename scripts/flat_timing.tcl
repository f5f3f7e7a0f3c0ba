# ============================================================================
# flat_timing.tcl    Setup and hold across the hierarchy at one corner
# ============================================================================

source [file join [file dirname [info script]] flat_load.tcl]

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

puts "FLAT clk_period [get_property [get_clocks clk] period]"
puts "FLAT setup_wns [worst_slack -max]"
puts "FLAT setup_tns [total_negative_slack -max]"
puts "FLAT hold_wns [worst_slack -min]"
puts "FLAT hold_tns [total_negative_slack -min]"

check_setup -verbose -unconstrained_endpoints -loops > $::env(REPORT).check_setup
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $::env(REPORT).setup
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $::env(REPORT).hold
puts "FLAT DONE"
