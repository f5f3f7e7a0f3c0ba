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
# the rest of the logic stays in the band below.
source $::env(PLAN)
set block [ord::get_db_block]
if {[info exists channel_boxes] && $channel_fence} {
    foreach box $channel_boxes {
        lassign $box name x0 y0 x1 y1
        set area [odb::Rect]
        $area init [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
        set members {}
        set reach [ord::microns_to_dbu $macro_halo]
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            set edge [$inst getBBox]
            if {abs([$edge xMax] - [$area xMin]) > $reach && abs([$edge xMin] - [$area xMax]) > $reach} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $channel_fanout} continue
                foreach other [$net getITerms] {
                    set cell [$other getInst]
                    if {![[$cell getMaster] isBlock] && [lsearch -exact $members $cell] < 0} {
                        lappend members $cell
                    }
                }
            }
        }
        set region [odb::dbRegion_create $block $name]
        $region setRegionType EXCLUSIVE
        odb::dbBox_create $region [$area xMin] [$area yMin] [$area xMax] [$area yMax]
        set group [odb::dbGroup_create $region $name]
        foreach cell $members {
            $group addInst $cell
        }
        puts "channel $name: [llength $members] cells"
    }
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density $place_density -random_seed $place_seed

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/scan_stitch.tcl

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
