# ============================================================================
# cts.tcl    Clock trunk, column trees and timing repair
# ============================================================================

source $::env(FLOW_DIR)/top/open.tcl
load_stage 5_placed
read_constraints $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $::env(DONT_USE)

# Each completion input bit misses hold by about 65 ps at FF against the mean
# clock arrival. Delay cells, barred with the other small cells, mend that
# with one or two cells in place of four or five buffers.
hold_repair_cells [get_lib_cells $hold_cells]

# Repairs against crosstalk, which no limit asks for, put about 5,000
# buffers on the nets into and over the slices.
crosstalk_repairs_off

set block [ord::get_db_block]
set db    [ord::get_db]

proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc center {box} {
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every port that switches meets a buffer of its own, so that its load and
# drive are those of one cell. The scan ports get theirs below.
buffer_ports -inputs -outputs

# buffer_ports leaves out the asynchronous resets, which have no input
# delay. Each gets a buffer of its own unless a repair has given it one: in
# R13 the reset synchronizers were placed next to the rst_n pin, and no
# repair buffered its short net. The setup repair removes such a buffer
# from a path with slack, so it is kept by dont_touch, the one a repair
# gave too (R16 lost it after the tree).
foreach port $reset_ports {
    set loads [[$block findNet $port] getITerms]
    if {!([llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]])} {
        insert_buffer -net $port -buffer_cell $port_buffer_cell -buffer_name ${port}_port_buffer -net_name ${port}_port
        puts "port buffer on $port"
    }
    set buffer [[lindex [[$block findNet $port] getITerms] 0] getInst]
    $buffer setDoNotTouch 1
    puts "port buffer [$buffer getName] on $port kept"
}

# Hold repair turns most input port buffers into delay cells, which the
# completion ports can afford. seq_gnt_ready also feeds the grant readies to
# the slices through six gates, and a delay cell there left that path 1.6 ps
# at 1 GHz (R17). Its buffer is therefore fixed as a plain buffer, so that
# hold is mended on the branches to the late-clocked grant registers alone.
foreach port $fast_input_ports {
    set loads [[$block findNet $port] getITerms]
    set buffer [[lindex $loads 0] getInst]
    if {!([llength $loads] == 1 && [regexp {^BUF} [[$buffer getMaster] getName]])} {
        error "input $port: expected one port buffer, found [llength $loads] loads"
    }
    replace_cell $buffer $fast_input_buffer
    $buffer setDoNotTouch 1
    puts "port buffer [$buffer getName] on $port fixed as $fast_input_buffer"
}

# ----------------------------------------------------------------------------
# Scan ports over the south slices
# ----------------------------------------------------------------------------

# The scan pins stand on the south edge below slices 5 and 6, and their wires
# can only climb over those slices on M7. Placement puts the repeaters of
# these nets in the nearest rows, at the foot of the channel, and the wires
# then detour up the channel. Each port instead gets one buffer in the spine
# straight above its pin, on a net that later steps leave alone, and the
# repeaters that placement added between the port and its chain go.

proc repeater {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc repeater_pins {inst} {
    set input ""
    set output ""
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        if {[$iterm isOutputSignal]} {
            set output $iterm
        } else {
            set input $iterm
        }
    }
    list $input $output
}

# Removes the chain of repeaters next to a port and returns the net that is
# left beside the port's own net: the chain's input for an output port, its
# output for an input port.
proc strip_repeaters {port} {
    set net [$port getNet]
    set inverted 0
    while 1 {
        if {[$port getIoType] eq "OUTPUT"} {
            set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
            if {[llength $drivers] != 1 || [llength [$net getITerms]] != 1} break
            set inst [[lindex $drivers 0] getInst]
        } else {
            if {[llength [$net getITerms]] != 1} break
            set inst [[lindex [$net getITerms] 0] getInst]
        }
        if {![repeater $inst]} break
        lassign [repeater_pins $inst] input output
        set far [expr {[$port getIoType] eq "OUTPUT" ? [$input getNet] : [$output getNet]}]
        if {[string match INV* [[$inst getMaster] getName]]} {
            set inverted [expr {!$inverted}]
        }
        odb::dbInst_destroy $inst
        foreach iterm [$far getITerms] {
            $iterm disconnect
            $iterm connect $net
        }
        odb::dbNet_destroy $far
    }
    if {$inverted} {
        error "scan port [$port getName]: an odd number of inverters was found next to it"
    }
    return $net
}

set scan_cell [$db findMaster $scan_port_buffer]
set scan_ports 0
foreach port [$block getBTerms] {
    if {![string match scan_* [$port getName]]} continue
    set net [strip_repeaters $port]
    lassign [center [[lindex [$port getBPins] 0] getBBox]] pin_x pin_y
    set name "scan_port_buffer_[regsub -all {\W} [$port getName] _]"
    set buffer [odb::dbInst_create $block $scan_cell $name]
    set inner [odb::dbNet_create $block ${name}_net]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
    }
    if {[$port getIoType] eq "OUTPUT"} {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $net
    } else {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    }
    $buffer setLocation [ord::microns_to_dbu [expr {$pin_x - 0.5}]] [ord::microns_to_dbu [expr {[lindex $spine_box 1] + 0.27}]]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    $net setDoNotTouch 1
    incr scan_ports
}
puts "scan ports: $scan_ports buffered in the spine above their pins"

# ----------------------------------------------------------------------------
# Column taps below the slice clock pins
# ----------------------------------------------------------------------------

lassign $spine_box spine_x0 spine_y0 spine_x1 spine_y1
set spine_y [expr {($spine_y0 + $spine_y1) / 2.0}]

set tap_x [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![regexp "^$slice_pattern\$" [$inst getName] -> slice]} continue
    lassign [center [[$inst findITerm $clock_slice_pin] getBBox]] x y
    dict set tap_x [expr {$slice % 4}] $x
}
if {[lsort -integer [dict keys $tap_x]] ne {0 1 2 3}} {
    error "clock taps: expected four slice columns, found [dict keys $tap_x]"
}

# ----------------------------------------------------------------------------
# Sinks of the clock, by column
# ----------------------------------------------------------------------------

# Slices go to their own column and every other sink to the nearest tap.
set clock_net [[$block findBTerm $clock_port] getNet]
set sinks [dict create]
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[regexp "^$slice_pattern\$" [$inst getName] -> slice]} {
        dict lappend sinks [expr {$slice % 4}] $iterm
        continue
    }
    lassign [center [$inst getBBox]] x y
    set nearest 0
    dict for {column cx} $tap_x {
        if {abs($x - $cx) < abs($x - [dict get $tap_x $nearest])} {
            set nearest $column
        }
    }
    dict lappend sinks $nearest $iterm
}
foreach column {0 1 2 3} {
    foreach iterm [dict get $sinks $column] {
        $iterm disconnect
    }
}

# ----------------------------------------------------------------------------
# Trunk buffers
# ----------------------------------------------------------------------------

set trunk_cells {}
set trunk_nets  {}

proc trunk_buffer {name master x y from} {
    set block [ord::get_db_block]
    set cell [[ord::get_db] findMaster $master]
    set inst [odb::dbInst_create $block $cell $name]
    [$inst findITerm A] connect $from
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    set left [expr {[ord::microns_to_dbu $x] - [$cell getWidth] / 2}]
    $inst setLocation $left [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    lappend ::trunk_cells $inst
    lappend ::trunk_nets $net
    return $net
}

# Point at a given distance along a path of corners.
proc along {corners distance} {
    foreach a [lrange $corners 0 end-1] b [lrange $corners 1 end] {
        lassign $a x0 y0
        lassign $b x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$distance <= $length} {
            set share [expr {$length > 0 ? $distance / $length : 0.0}]
            return [list [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]
        }
        set distance [expr {$distance - $length}]
    }
    return [lindex $corners end]
}

# Root: from the pin up the middle of the west margin to the spine, then
# east along the spine to the centre of the four taps.
set left_pair  [expr {([dict get $tap_x 0] + [dict get $tap_x 1]) / 2.0}]
set right_pair [expr {([dict get $tap_x 2] + [dict get $tap_x 3]) / 2.0}]
set middle     [expr {($left_pair + $right_pair) / 2.0}]

lassign [center [[$block findBTerm $clock_port] getBBox]] pin_x pin_y
set margin_x [expr {$west_margin / 2.0}]
set corners [list [list $margin_x [expr {$pin_y + 1.0}]] [list $margin_x $spine_y] [list $middle $spine_y]]
set length [expr {$spine_y - $pin_y - 1.0 + $middle - $margin_x}]
set stages [expr {int(ceil($length / $clock_trunk_step))}]

set net $clock_net
for {set stage 0} {$stage <= $stages} {incr stage} {
    lassign [along $corners [expr {$length * $stage / $stages}]] x y
    set net [trunk_buffer clock_trunk_$stage $clock_trunk_cell $x $y $net]
}

# Balanced branches: the centre drives one buffer between each pair of
# columns, and each of these drives the taps of its pair.
set left  [trunk_buffer clock_branch_0 $clock_trunk_cell $left_pair $spine_y $net]
set right [trunk_buffer clock_branch_1 $clock_trunk_cell $right_pair $spine_y $net]
set tap_nets {}
foreach column {0 1 2 3} from [list $left $left $right $right] {
    set tap [trunk_buffer clock_tap_$column $clock_tap_cell [dict get $tap_x $column] $spine_y $from]
    foreach iterm [dict get $sinks $column] {
        $iterm connect $tap
    }
    lappend tap_nets [$tap getName]
    puts "clock tap $column at [format %.1f [dict get $tap_x $column]] um: [llength [dict get $sinks $column]] sinks"
}
puts "clock trunk: [llength $trunk_cells] buffers, [format %.0f $length] um to the centre in $stages steps"

# The trunk routes wide on M6 and M7. Its cells are kept from the repairs,
# which would undo the balance of the branches.
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk_nets {
    if {[$net getName] in $tap_nets} continue
    assign_ndr -ndr clock_trunk -net [$net getName]
    keep_net_layers $clock_trunk_layers [$net getName]
}
foreach inst $trunk_cells {
    $inst setDoNotTouch 1
}
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Column trees, gated branches and pclk
# ----------------------------------------------------------------------------

set gated {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gated [[[$inst findITerm GCLK] getNet] getName]
    }
}
set pclk_net [[[$block findBTerm pclk] getNet] getName]

# The gated branches are built first, so that the column trees see the
# delay behind each clock gate and start those gates early.
set_cts_config -sink_clustering_size 24 -sink_clustering_max_diameter 40
clock_tree_synthesis -clk_nets $gated -buf_list $clock_leaf_cells \
    -max_skew $clock_max_skew -max_slew $clock_max_slew
clock_tree_synthesis -clk_nets [concat $tap_nets $pclk_net] -buf_list $clock_leaf_cells \
    -max_skew $clock_max_skew -max_slew $clock_max_slew
report_cts -out_file $results/6_cts.cts.rpt

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# scan_en is held by case analysis in this mode, yet it must get its buffer
# tree for the shift mode.
repair_design_held_ports
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
check_placement -verbose

puts "macros: [check_macros]"
check_supplies
check_constrained_top $results/6_cts.check_setup.rpt

estimate_parasitics -placement
file delete $results/6_cts.clock.rpt
clock_figures clk $results/6_cts.clock.rpt
timing_summary 6_cts

save_stage 6_cts
write_verilog $results/6_cts.v
