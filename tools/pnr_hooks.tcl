# ============================================================================
# pnr_hooks.tcl    Place-and-route commands behind plain step names
# ============================================================================

# The layout stages call these procedures, so that only this file holds
# commands that laypnr has beside OpenROAD's.

# ----------------------------------------------------------------------------
# Placement and clock tree
# ----------------------------------------------------------------------------

proc place_seeded {density seed} {
    global_placement -timing_driven -density $density -random_seed $seed
}

# Delay cells serve hold repair only, so that setup repair never takes them
# for buffers.
proc hold_repair_cells {cells} {
    unset_dont_use $cells
    set_hold_only $cells
}

# Ports held by case analysis still get their buffer trees.
proc repair_design_held_ports {} {
    repair_design -case_ports
}

proc repair_missed_hold {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}

# Sign-off holds nets to Liberty's slew limits, not to crosstalk, so the
# repairs of nets that neighbours could throw stay off. The setting is kept
# in the database.
proc crosstalk_repairs_off {} {
    set_signoff_parts -noise_cures 0
}

proc keep_net_layers {layers net} {
    set_net_routing -layers $layers $net
}

proc even_clock_trees {max_skew max_slew} {
    repair_clock_tree -max_skew $max_skew -max_slew $max_slew
}

# ----------------------------------------------------------------------------
# Extraction and reports
# ----------------------------------------------------------------------------

proc extraction_rules {file} {
    set_extraction_rules_file $file
}

proc extract_for_timing {} {
    extract_parasitics -for_timing
}

# Periods and port delays shrink together until setup fails, since the
# port delays are shares of the period.
proc report_min_period {file} {
    report_clock_min_period -scale_port_delays > $file
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Markers left after the router's own mending, and opens of the wiring
proc route_faults {} {
    set markers [finish_route]
    list $markers [wiring_opens]
}

proc wiring_opens {} {
    check_wiring
}

proc repair_on_routes {seed bottom top hold_margin} {
    repair_routed_timing -hold_margin $hold_margin -extract_args {-for_timing} \
        -route_args [list -or_seed $seed -bottom_routing_layer $bottom -top_routing_layer $top]
}
