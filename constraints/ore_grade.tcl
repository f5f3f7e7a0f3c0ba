# ============================================================================
# ore_grade.tcl    Speed grades: the core period and the port budgets
# ============================================================================
#
# The one place where a grade's figures are set. Every mode's constraints of
# both levels source this file. The grade comes from the variable ORE_GRADE,
# which the sign-off configuration sets for each mode and the flow sets in
# its environment; without it the constraints stop.
#
# The port budgets keep their share of the core period at every grade, since
# the logic on the chip's side of each port runs on the same clock (interface
# specification, section 2; plan, section 16). The crossings' and the
# asynchronous resets' bound is one core period. APB keeps 4 ns of its 10 ns.

if {[info exists ::ORE_GRADE]} {
    set ::ore_grade $::ORE_GRADE
} elseif {[info exists ::env(ORE_GRADE)]} {
    set ::ore_grade $::env(ORE_GRADE)
} else {
    error "ore_grade.tcl: ORE_GRADE is not set (800mhz or 1ghz)"
}

# clk period in ps of each grade
set ::ore_periods {800mhz 1250 1ghz 1000}
if {![dict exists $::ore_periods $::ore_grade]} {
    error "ore_grade.tcl: unknown grade '$::ore_grade' (800mhz or 1ghz)"
}
set ::ore_period [dict get $::ore_periods $::ore_grade]

# Share of the core period outside the block, on each port group
set ::ore_shares {
    slice    0.500
    cmp      0.448
    rel      0.400
    seq_req  0.500
    seq_gnt  0.544
    scan     0.500
}

# ore_budget GROUP: the outside delay of a port group in ps
proc ore_budget {group} {
    return [expr {round([dict get $::ore_shares $group] * $::ore_period)}]
}

# The APB budget in ps, the same at every grade
set ::ore_apb_budget 4000
