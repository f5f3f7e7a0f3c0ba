# ============================================================================
# handoff.tcl    One hand-off view of the final top
# ============================================================================

source $::env(FLOW_DIR)/common/open.tcl
load_stage final

set view    $::env(VIEW)
set handoff $::env(HANDOFF_DIR)
file mkdir $handoff
set ::clock_tree_built 1

switch $view {
    lef {
        write_abstract_lef -bloat_occupied_layers $handoff/ore_top.lef
    }
    sdc {
        # Constraints of one mode against the built tree
        read_constraints $::env(SDC_FILE)
        source $::env(PLATFORM_DIR)/setRC.tcl
        set_propagated_clock [all_clocks]
        read_spef $results/final.spef
        write_sdc $handoff/$::env(SDC_NAME)
    }
    lib {
        # The model must not count the port's driving cell into every arc, so
        # it is written from a copy of the constraints without it, in a
        # session that holds this corner alone.
        set channel [open $::env(SDC_FILE)]
        set text [read $channel]
        close $channel
        regsub -all -line {^\s*set_driving_cell\s.*$} $text "" text
        # The copy reads the grade file beside the original.
        regsub -all {\[info script\]} $text [list $::env(SDC_FILE)] text
        set sdc $results/handoff_$::env(CORNER).sdc
        set channel [open $sdc w]
        puts -nonewline $channel $text
        close $channel

        read_constraints $sdc
        source $::env(PLATFORM_DIR)/setRC.tcl
        set_propagated_clock [all_clocks]

        # The kit has one set of extraction rules, so every corner's SPEF
        # carries the same parasitics.
        set spef $handoff/ore_top_$::env(CORNER).spef
        extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
        write_spef $spef
        read_spef $spef

        write_timing_model -library_name ore_top_$::env(CORNER) -cell_name ore_top \
            $handoff/ore_top_$::env(CORNER).lib
    }
    default {
        error "handoff: no view $view"
    }
}
