# ============================================================================
# place_global.tcl    Timing-driven global placement and scan stitching
# ============================================================================

source $::env(FLOW_DIR)/common/open.tcl
load_stage 3_scan
read_constraints $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $::env(DONT_USE)

# ----------------------------------------------------------------------------
# Checks before placement, with SI pins still open
# ----------------------------------------------------------------------------

puts "macros: [check_macros]"
check_supplies

# ----------------------------------------------------------------------------
# Channel fences
# ----------------------------------------------------------------------------

# The channels between facing pin edges hold only the cells on the SRAM pins:
# write data and address multiplexers and read data registers. Each channel
# is an exclusive region for the cells of the macros that face into it, so
# the rest of the logic stays in the band below. Every other net of a
# channel cell crosses the channel mouth, so a cell joins only if it has no
# more such nets than nets on the macro pins. A multiplexer with its data
# inputs in the band, or a cell on the pins of macros in two channels,
# stays in the band, where it takes fewer wires through the mouth. Nets of
# more than channel_fanout pins, such as clock, scan enable and selects,
# are buffered in the band anyway and are left out of the count.
source $::env(PLAN)
set block [ord::get_db_block]
if {[info exists channel_boxes] && $channel_fence} {
    set reach [ord::microns_to_dbu $macro_halo]
    set facing [dict create]
    foreach box $channel_boxes {
        lassign $box name x0 y0 x1 y1
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            set edge [$inst getBBox]
            if {abs([$edge xMax] - [ord::microns_to_dbu $x0]) > $reach && abs([$edge xMin] - [ord::microns_to_dbu $x1]) > $reach} continue
            dict set facing $inst $name
        }
    }

    set owners [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set channels {}
        set macro_nets 0
        set band_nets 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $channel_fanout} continue
            set on_macro 0
            foreach other [$net getITerms] {
                set macro [$other getInst]
                if {[dict exists $facing $macro]} {
                    set on_macro 1
                    if {[dict get $facing $macro] ni $channels} {
                        lappend channels [dict get $facing $macro]
                    }
                }
            }
            if {$on_macro} {
                incr macro_nets
            } else {
                incr band_nets
            }
        }
        if {[llength $channels] == 1 && $band_nets <= $macro_nets} {
            dict lappend owners [lindex $channels 0] $inst
        }
    }

    foreach box $channel_boxes {
        lassign $box name x0 y0 x1 y1
        set region [odb::dbRegion_create $block $name]
        $region setRegionType EXCLUSIVE
        odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
        set group [odb::dbGroup_create $region $name]
        set members [expr {[dict exists $owners $name] ? [dict get $owners $name] : {}}]
        foreach cell $members {
            $group addInst $cell
        }
        puts "channel $name: [llength $members] cells"
    }
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

place_seeded $place_density $place_seed

# ----------------------------------------------------------------------------
# Spare cells and scan chains
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/spares.tcl
source $::env(FLOW_DIR)/common/scan_stitch.tcl
keep_spares

# ----------------------------------------------------------------------------
# Checks after placement
# ----------------------------------------------------------------------------

puts "macros: [check_macros]"
check_supplies
check_constrained $results/4_global.check_setup.rpt

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 4_global
write_verilog $results/4_global.v
