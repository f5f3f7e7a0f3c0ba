# ============================================================================
# eco_parity.tcl    PARITY_SLICES on spare cells, metal only
# ============================================================================

source $::env(FLOW_DIR)/top/open.tcl
read_db $::env(ECO_BASE)
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer
extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Registers of the patch on spare flops
# ----------------------------------------------------------------------------

# The spare flops stay in their scan chains on their own clock leaves.
# Each stores the RTL value, so its QN gives the complement and a spare
# inverter gives the bit.
set register_map {
    u_core_regs.parity_slices_q[0]  spare_22_sdfh_0  clk
    u_core_regs.parity_slices_q[1]  spare_22_sdfh_1  clk
    u_core_regs.parity_slices_q[2]  spare_24_sdfh_0  clk
    u_core_regs.parity_slices_q[3]  spare_24_sdfh_1  clk
    u_core_regs.parity_slices_q[4]  spare_26_sdfh_0  clk
    u_core_regs.parity_slices_q[5]  spare_26_sdfh_1  clk
    u_core_regs.parity_slices_q[6]  spare_28_sdfh_0  clk
    u_core_regs.parity_slices_q[7]  spare_28_sdfh_1  clk
    u_apb_regs.wdata_q[3]           spare_23_sdfh_0  pclk
    u_apb_regs.wdata_q[4]           spare_23_sdfh_1  pclk
    u_apb_regs.wdata_q[5]           spare_25_sdfh_0  pclk
    u_apb_regs.wdata_q[6]           spare_25_sdfh_1  pclk
    u_apb_regs.wdata_q[7]           spare_27_sdfh_0  pclk
}

# Each spare flop must hang on a leaf of the clock that its register needs,
# through clock buffers alone.
proc clock_port_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![regexp {^BUFx} [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return [expr {$net eq "NULL" ? "" : [[lindex [$net getBTerms] 0] getName]}]
}

foreach {register flop clock} $register_map {
    set inst [$block findInst $flop]
    if {$inst eq "NULL" || [set port [clock_port_of $inst]] ne $clock} {
        error "eco: $flop for $register is not on a buffered $clock leaf"
    }
}

# ----------------------------------------------------------------------------
# Nets of the release netlist that the patch taps or breaks
# ----------------------------------------------------------------------------

# Every net is found from the registers, ports and decode cells that give
# it its meaning, never by the name that timing repair gave it, because a
# rebuild of the layout renames the repair nets. A net that cannot be
# found as described stops the script.

# Register instances by their RTL name, without the synthesis suffix
set registers [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [$inst getName] -> register]} {
        dict set registers [string map {\\ {}} $register] $inst
    }
}

proc register_pin {register pin} {
    if {![dict exists $::registers $register]} {
        error "eco: no register $register in the release layout"
    }
    set net [[[dict get $::registers $register] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: $register/$pin is not connected"
    }
    return $net
}

proc cell_pin {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc is_kind {inst pattern} {
    regexp "^($pattern)x" [[$inst getMaster] getName]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Cell that drives a net, behind repair buffers and hold cells
proc source_of {net} {
    while {[set inst [driver_of $net]] ne "NULL" && [is_kind $inst BUF|HB1]} {
        set net [cell_pin $inst A]
    }
    return $inst
}

# Loads of a net of some cell kinds, also behind repair buffers
proc loads_of {net pattern} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[is_kind $inst $pattern]} {
                lappend found $inst [[$iterm getMTerm] getName]
            } elseif {[is_kind $inst BUF]} {
                lappend pending [cell_pin $inst Y]
            }
        }
    }
    return $found
}

proc only_load {net pattern meaning} {
    set found [loads_of $net $pattern]
    if {[llength $found] != 2} {
        error "eco: $meaning is not one $pattern on [$net getName] but [expr {[llength $found] / 2}]"
    }
    return $found
}

# Complement of a net from its one inverter
proc inverted {net meaning} {
    lassign [only_load $net INV $meaning] inst
    return [cell_pin $inst Y]
}

# Cell of the next-state logic in front of a register's D pin
proc next_state {register} {
    source_of [register_pin $register D]
}

proc name_of {net} {
    $net getName
}

# Polarity follows the registers: a flop's QN net is the complement of its
# RTL name.
set parity_pulse_n {}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend parity_pulse_n [name_of [register_pin u_core_regs.parity_pulse_q\[$bit\] QN]]
}

set wdata_n {}
set wdata   {}
for {set bit 0} {$bit < 3} {incr bit} {
    set state_n [register_pin u_apb_regs.wdata_q\[$bit\] QN]
    lappend wdata_n [name_of $state_n]
    lappend wdata [name_of [inverted $state_n "wdata_q\[$bit\]"]]
}
foreach {group slot bit} {23 0 3 23 1 4 25 0 5 25 1 6 27 0 7} {
    lappend wdata_n spare_${group}_sdfh_${slot}_scan_qn
    lappend wdata eco_wdata_$bit
}

set index_n {}
for {set bit 0} {$bit < 4} {incr bit} {
    lappend index_n [register_pin u_apb_regs.index_q\[$bit\] QN]
}
set index3_n [name_of [lindex $index_n 3]]
set index3   [name_of [inverted [lindex $index_n 3] index_q\[3\]]]

# Pool-status select of slice 4: the AND3 of index_q[2:0] = 100
set index2 [inverted [lindex $index_n 2] index_q\[2\]]
set select4_cell NULL
foreach {inst pin} [loads_of [lindex $index_n 0] AND3] {
    set inputs [lmap pin {A B C} {name_of [cell_pin $inst $pin]}]
    if {[lsort $inputs] eq [lsort [lmap net [list [lindex $index_n 0] [lindex $index_n 1] $index2] {name_of $net}]]} {
        if {$select4_cell ne "NULL"} {
            error "eco: pool-status select of index 4 is not unique"
        }
        set select4_cell $inst
    }
}
if {$select4_cell eq "NULL"} {
    error "eco: no pool-status select of index 4"
}
set select4_old [name_of [cell_pin $select4_cell Y]]

# Write strobe: write_q ANDed with the access term of the core block
set write [inverted [register_pin u_apb_regs.write_q QN] write_q]
lassign [only_load $write AND2 "write strobe"] write_cell
set write_access [name_of [cell_pin $write_cell Y]]

# Core reset term: the inverted AND of reset_q and the synchronized reset.
# Bits 4 to 7 take its buffered copy where the release has one.
lassign [only_load [register_pin u_core_regs.reset_q QN] AND2 "core reset term"] reset_cell
set reset_net [inverted [cell_pin $reset_cell Y] "core reset term"]
set in_reset  [name_of $reset_net]
set in_reset_far $in_reset
foreach iterm [$reset_net getITerms] {
    if {![$iterm isOutputSignal] && [is_kind [$iterm getInst] BUF]} {
        if {$in_reset_far ne $in_reset} {
            error "eco: core reset term has more than one buffered copy"
        }
        set in_reset_far [name_of [cell_pin [$iterm getInst] Y]]
    }
}

# Load enable of the held data and the APB reset, as the release bit 0
# uses them: D = (load & pwdata & reset_n) | (wdata_q & hold)
set wdata_next [next_state u_apb_regs.wdata_q\[0\]]
if {![is_kind $wdata_next AO32] || [name_of [cell_pin $wdata_next B1]] ne [lindex $wdata 0]} {
    error "eco: next state of wdata_q\[0\] is not the AO32 hold mux"
}
set hold_data   [name_of [cell_pin $wdata_next B2]]
set apb_reset_n [name_of [cell_pin $wdata_next A3]]

# Address bits as the index register takes them, behind the port buffers
proc address_bit {register port} {
    set net [cell_pin [next_state $register] A2]
    set source $net
    while {[set inst [driver_of $source]] ne "NULL" && [is_kind $inst BUF]} {
        set source [cell_pin $inst A]
    }
    if {[lsearch -exact [lmap bterm [$source getBTerms] {$bterm getName}] $port] < 0} {
        error "eco: $register does not take $port"
    }
    return [name_of $net]
}
set paddr2 [address_bit u_apb_regs.index_q\[0\] {apb_paddr[2]}]
set paddr3 [address_bit u_apb_regs.index_q\[1\] {apb_paddr[3]}]

# Bad-address term of paddr[5:4] = 01: the AO21 that takes paddr[5]
# inverted on A2. The inverter's input, behind the port buffer where there
# is one, is tapped.
set bad_low_sink NULL
foreach {inverter pin} [loads_of [[$block findBTerm {apb_paddr[5]}] getNet] INV] {
    foreach {inst pin} [loads_of [cell_pin $inverter Y] AO21] {
        if {$pin eq "A2"} {
            if {$bad_low_sink ne "NULL"} {
                error "eco: bad-address term of apb_paddr\[5:4\] is not unique"
            }
            set bad_low_sink $inst
            set paddr5 [name_of [cell_pin $inverter A]]
        }
    }
}
if {$bad_low_sink eq "NULL"} {
    error "eco: no bad-address term of apb_paddr\[5:4\]"
}
set bad_low_sink [$bad_low_sink getName]

# Read data of bits 7:0 where it enters each response register's load
# logic: A1 of its AO32, or for an AO21 load A1 of the OA21 behind it
set read_sinks {}
for {set bit 0} {$bit < 8} {incr bit} {
    set inst [next_state u_core_regs.response_q\[$bit\]]
    if {[is_kind $inst AO21]} {
        set inst [driver_of [cell_pin $inst B]]
        if {![is_kind $inst OA21]} {
            error "eco: load logic of response_q\[$bit\] has no OA21"
        }
    } elseif {![is_kind $inst AO32]} {
        error "eco: load logic of response_q\[$bit\] is [[$inst getMaster] getName]"
    }
    dict set read_sinks $bit [list [$inst getName] A1]
}

set pool_select4_loads {}
foreach iterm [[$block findNet $select4_old] getITerms] {
    if {![$iterm isOutputSignal]} {
        lappend pool_select4_loads [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }
}

puts "eco: release nets in_reset $in_reset/$in_reset_far write_access $write_access index3 $index3/$index3_n\
    select4 $select4_old hold_data $hold_data apb_reset_n $apb_reset_n paddr $paddr2 $paddr3 $paddr5\
    bad_low [set bad_low_sink]/A2 pool loads $pool_select4_loads"
puts "eco: parity_pulse_n $parity_pulse_n wdata $wdata wdata_n $wdata_n read_sinks $read_sinks"

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

set connections {}
proc wire_pin {inst pin net} {
    lappend ::connections $inst $pin $net
}

# Index 4 decode: the pool-status select of slice 4 keeps only index 12
wire_pin spare_24_inv_3   A  $select4_old
wire_pin spare_24_inv_3   Y  eco_select4_n
wire_pin spare_24_nor2_0  A  eco_select4_n
wire_pin spare_24_nor2_0  B  $index3_n
wire_pin spare_24_nor2_0  Y  eco_pool_select4
foreach {inst pin} $pool_select4_loads {
    wire_pin $inst $pin eco_pool_select4
}
wire_pin spare_24_nor2_1  A  eco_select4_n
wire_pin spare_24_nor2_1  B  $index3
wire_pin spare_24_nor2_1  Y  eco_index4
wire_pin spare_22_inv_3   A  eco_index4
wire_pin spare_22_inv_3   Y  eco_index4_n

# Clearing write
wire_pin spare_24_nand2_2 A  $write_access
wire_pin spare_24_nand2_2 B  eco_index4
wire_pin spare_24_nand2_2 Y  eco_clear_n
wire_pin spare_26_inv_3   A  eco_clear_n
wire_pin spare_26_inv_3   Y  eco_clear

# PARITY_SLICES, two bits to a group. The first bit of a group takes the
# OAI21 and AO22, the second the NAND2 pair and OAI22, since each group
# holds one of each complex gate.
foreach {group first second} {22 0 1 24 2 3 26 4 5 28 6 7} {
    set reset_net [expr {$first < 4 ? $in_reset : $in_reset_far}]
    foreach bit [list $first $second] slot {0 1} {
        set flop spare_${group}_sdfh_$slot
        set state_n ${flop}_scan_qn
        wire_pin $flop                 D  eco_parity_next_$bit
        wire_pin spare_${group}_inv_$slot A $state_n
        wire_pin spare_${group}_inv_$slot Y eco_parity_$bit
        wire_pin spare_${group}_aoi21_$slot A1 [lindex $parity_pulse_n $bit]
        wire_pin spare_${group}_aoi21_$slot A2 eco_keep_n_$bit
        wire_pin spare_${group}_aoi21_$slot B  $reset_net
        wire_pin spare_${group}_aoi21_$slot Y  eco_parity_next_$bit
    }

    # Hold unless cleared
    wire_pin spare_${group}_oai21_0 A1 eco_clear_n
    wire_pin spare_${group}_oai21_0 A2 [lindex $wdata_n $first]
    wire_pin spare_${group}_oai21_0 B  eco_parity_$first
    wire_pin spare_${group}_oai21_0 Y  eco_keep_n_$first
    wire_pin spare_${group}_nand2_0 A  eco_clear
    wire_pin spare_${group}_nand2_0 B  [lindex $wdata $second]
    wire_pin spare_${group}_nand2_0 Y  eco_clear_bit_n_$second
    wire_pin spare_${group}_nand2_1 A  eco_parity_$second
    wire_pin spare_${group}_nand2_1 B  eco_clear_bit_n_$second
    wire_pin spare_${group}_nand2_1 Y  eco_keep_n_$second

    # Read-back ORed into the response
    foreach {bit gate} [list $first ao22_0 $second oai22_0] {
        lassign [dict get $read_sinks $bit] sink_inst sink_pin
        set old_read [[[$block findInst $sink_inst] findITerm $sink_pin] getNet]
        set old_read [$old_read getName]
        if {$gate eq "ao22_0"} {
            wire_pin spare_${group}_ao22_0 A1 eco_index4
            wire_pin spare_${group}_ao22_0 A2 eco_parity_$bit
            wire_pin spare_${group}_ao22_0 B1 $old_read
            wire_pin spare_${group}_ao22_0 B2 $old_read
        } else {
            wire_pin spare_${group}_inv_2   A  $old_read
            wire_pin spare_${group}_inv_2   Y  eco_read_n_$bit
            wire_pin spare_${group}_oai22_0 A1 eco_index4_n
            wire_pin spare_${group}_oai22_0 A2 spare_${group}_sdfh_1_scan_qn
            wire_pin spare_${group}_oai22_0 B1 eco_read_n_$bit
            wire_pin spare_${group}_oai22_0 B2 eco_read_n_$bit
        }
        wire_pin spare_${group}_$gate Y eco_read_$bit
        wire_pin $sink_inst $sink_pin eco_read_$bit
    }
}

# Held write data bits 7:3 on free pclk leaves: load at the start of an
# access, else hold, and clear in the APB reset. The gated clock of the
# release bits opens for exactly these cases.
# The APB reset is taken from its buffered complement beside the group,
# since the synchronizer's own output is too weak for the long wire.
wire_pin spare_25_inv_2  A $apb_reset_n
wire_pin spare_25_inv_2  Y eco_apb_reset
wire_pin spare_25_nor2_0 A $hold_data
wire_pin spare_25_nor2_0 B eco_apb_reset
wire_pin spare_25_nor2_0 Y eco_wdata_load
# Input ports reach the new flops through one spare buffer each, since the
# direct path misses hold at the fast corner.
foreach {bit group slot form delay} {3 23 0 ao22 29 4 23 1 nand2 23 5 25 0 ao22 31 6 25 1 nand2 25 7 27 0 ao22 27} {
    set flop spare_${group}_sdfh_$slot
    wire_pin spare_${delay}_buf_0 A apb_pwdata\[$bit\]
    wire_pin spare_${delay}_buf_0 Y eco_pwdata_$bit
    wire_pin spare_${group}_inv_$slot A ${flop}_scan_qn
    wire_pin spare_${group}_inv_$slot Y eco_wdata_$bit
    wire_pin $flop D eco_wdata_next_$bit
    if {$form eq "ao22"} {
        wire_pin spare_${group}_ao22_0 A1 eco_wdata_load
        wire_pin spare_${group}_ao22_0 A2 eco_pwdata_$bit
        wire_pin spare_${group}_ao22_0 B1 $hold_data
        wire_pin spare_${group}_ao22_0 B2 eco_wdata_$bit
        wire_pin spare_${group}_ao22_0 Y  eco_wdata_next_$bit
    } else {
        wire_pin spare_${group}_nand2_0 A eco_wdata_load
        wire_pin spare_${group}_nand2_0 B eco_pwdata_$bit
        wire_pin spare_${group}_nand2_0 Y eco_wdata_take_n_$bit
        wire_pin spare_${group}_nand2_1 A $hold_data
        wire_pin spare_${group}_nand2_1 B eco_wdata_$bit
        wire_pin spare_${group}_nand2_1 Y eco_wdata_keep_n_$bit
        wire_pin spare_${group}_nand2_2 A eco_wdata_take_n_$bit
        wire_pin spare_${group}_nand2_2 B eco_wdata_keep_n_$bit
        wire_pin spare_${group}_nand2_2 Y eco_wdata_next_$bit
    }
}

# Address 0x010 no longer fails: the bad-address term of paddr[5:4] = 01
# also needs paddr[3:2] other than 0.
wire_pin spare_34_nor2_0 A $paddr2
wire_pin spare_34_nor2_0 B $paddr3
wire_pin spare_34_nor2_0 Y eco_paddr_word0
wire_pin spare_34_nor2_1 A $paddr5
wire_pin spare_34_nor2_1 B eco_paddr_word0
wire_pin spare_34_nor2_1 Y eco_paddr_bad_low
wire_pin $bad_low_sink A2 eco_paddr_bad_low

# ----------------------------------------------------------------------------
# Figures of the release layout
# ----------------------------------------------------------------------------

proc slack_figures {} {
    set figures [dict create]
    foreach corner {slow fast} {
        dict set figures setup_$corner [format %.1f [worst_slack -max -scene $corner]]
        dict set figures setup_tns_$corner [format %.1f [total_negative_slack -max -scene $corner]]
        dict set figures hold_$corner [format %.1f [worst_slack -min -scene $corner]]
        dict set figures hold_tns_$corner [format %.1f [total_negative_slack -min -scene $corner]]
    }
    return $figures
}

# Wire length in um and via count by layer over some nets
proc layer_use {names} {
    set use [dict create]
    set shape [odb::dbShape]
    set walker [odb::dbWireShapeItr]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach name $names {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
        $walker begin [$net getWire]
        while {[$walker next $shape]} {
            if {[$shape isVia]} {
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                dict incr use [$via getName] 1
            } else {
                set length [expr {double(max([$shape getDX], [$shape getDY])) / $dbu}]
                set layer [[$shape getTechLayer] getName]
                dict set use $layer [expr {([dict exists $use $layer] ? [dict get $use $layer] : 0.0) + $length}]
            }
        }
    }
    return $use
}

# A wire's length and box stand for its route
proc wire_marks {} {
    set marks [dict create]
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set box [$wire getBBox]
        dict set marks [$net getName] [list [$wire getLength] [$wire count] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $marks
}

proc cell_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $places
}

extract_parasitics
write_spef $results/eco_parity_release.spef
read_spef $results/eco_parity_release.spef
set slack_before [slack_figures]
set places_before [cell_places]
set marks_before [wire_marks]

# ----------------------------------------------------------------------------
# Touched nets and lifted dont_touch
# ----------------------------------------------------------------------------

set touched {}
set spares_used {}
foreach {inst_name pin name} $connections {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
        error "eco: no pin $inst_name/$pin in the release layout"
    }
    set old [[$inst findITerm $pin] getNet]
    if {$old ne "NULL" && [$old getName] ni $touched} {
        lappend touched [$old getName]
    }
    if {$name ni $touched} {
        lappend touched $name
    }
    if {[string match spare_* $inst_name] && $inst_name ni $spares_used} {
        lappend spares_used $inst_name
    }
}
set use_before [layer_use $touched]

global_route -start_incremental

foreach name $spares_used {
    [$block findInst $name] setDoNotTouch 0
}
set lifted_nets {}
foreach name $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend lifted_nets $name
    }
}

# ----------------------------------------------------------------------------
# Reconnect
# ----------------------------------------------------------------------------

set created 0
foreach {inst_name pin name} $connections {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $net setSigType SIGNAL
        incr created
    }
    set iterm [[$block findInst $inst_name] findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# ----------------------------------------------------------------------------
# Route the touched nets
# ----------------------------------------------------------------------------

set destroyed 0
foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
global_route -end_incremental

# Antennas are mended with metal alone, so that no cell is added.
detailed_route -output_drc $results/eco_parity.drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -or_seed $route_seed -bridge_antennas -first_nets $touched -verbose 1
lassign [route_faults] violations opens
puts "route: $violations violations, $opens wiring faults"

foreach name $spares_used {
    if {![string match *sdfh* $name]} {
        [$block findInst $name] setDoNotTouch 1
    }
}
foreach name $lifted_nets {
    [$block findNet $name] setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Metal only
# ----------------------------------------------------------------------------

set places_after [cell_places]
set moved {}
dict for {name place} $places_before {
    if {![dict exists $places_after $name] || [dict get $places_after $name] ne $place} {
        lappend moved $name
    }
}
if {[llength $moved] || [dict size $places_after] != [dict size $places_before]} {
    error "eco: cells changed, such as [lrange $moved 0 4], [dict size $places_before] before and [dict size $places_after] after"
}
check_supplies

# ----------------------------------------------------------------------------
# Database, netlist and parasitics
# ----------------------------------------------------------------------------

save_stage final
write_verilog -remove_cells [concat $tap_cell $filler_cells] $results/final.v

set marks_after [wire_marks]
set rerouted {}
dict for {name mark} $marks_after {
    if {![dict exists $marks_before $name] || [dict get $marks_before $name] ne $mark} {
        lappend rerouted $name
    }
}
dict for {name mark} $marks_before {
    if {![dict exists $marks_after $name]} {
        lappend rerouted $name
    }
}
set use_after [layer_use $touched]

extract_parasitics
write_spef $results/final.spef
read_spef $results/final.spef
set slack_after [slack_figures]

# Worst paths through the spare cells now in use
set spare_outputs {}
foreach name $spares_used {
    lappend spare_outputs {*}[get_pins -of_objects [get_cells $name] -filter "direction == output"]
}
set new_paths {}
foreach corner {slow fast} {
    foreach delay {max min} {
        set worst {}
        foreach path [find_timing_paths -through $spare_outputs -path_delay $delay -scene $corner -group_path_count 1] {
            set slack [get_property $path slack]
            if {![llength $worst] || $slack < [lindex $worst 0]} {
                set worst [list $slack [get_full_name [get_property $path startpoint]] \
                    [get_full_name [get_property $path endpoint]]]
            }
        }
        if {![llength $worst]} {
            error "eco: no $delay path through the spare cells at $corner"
        }
        lappend new_paths [expr {$delay eq "max" ? "setup" : "hold"}] $corner {*}$worst
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set channel [open $results/eco_parity.rpt w]
puts $channel [format "%-34s %-18s %s" register spare clock]
foreach {register flop clock} $register_map {
    puts $channel [format "%-34s %-18s %s" $register $flop $clock]
}
puts $channel "\nspare cells used: [llength $spares_used]"
foreach name [lsort $spares_used] {
    lassign [[$block findInst $name] getOrigin] x y
    puts $channel [format "  %-22s %-22s %8.3f %8.3f" $name [[[$block findInst $name] getMaster] getName] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
set reconnected [lsort -unique [lmap {inst pin net} $connections {set inst}]]
puts $channel "\ncells reconnected: [llength $reconnected]"
puts $channel "  [join $reconnected "\n  "]"
puts $channel "\nnets touched: [llength $touched] ($created new, $destroyed wires destroyed, dont_touch lifted on [llength $lifted_nets])"
puts $channel "  [join [lsort $touched] "\n  "]"
puts $channel "\nnets rerouted: [llength $rerouted]"
puts $channel "  [join [lsort $rerouted] "\n  "]"
puts $channel "\nlayer use of the touched nets (um of wire, or vias)"
puts $channel [format "  %-10s %12s %12s" layer before after]
foreach layer [lsort -unique [concat [dict keys $use_before] [dict keys $use_after]]] {
    set old [expr {[dict exists $use_before $layer] ? [dict get $use_before $layer] : 0}]
    set new [expr {[dict exists $use_after $layer] ? [dict get $use_after $layer] : 0}]
    puts $channel [format "  %-10s %12s %12s" $layer [format %.3f $old] [format %.3f $new]]
}
puts $channel "\nslack in ps (release, ECO)"
dict for {key value} $slack_before {
    puts $channel [format "  %-16s %10s %10s" $key $value [dict get $slack_after $key]]
}
puts $channel "\nworst paths through the spare cells in use (ps)"
foreach {check corner slack start end} $new_paths {
    puts $channel [format "  %-6s %-5s %8.1f  %s -> %s" $check $corner $slack $start $end]
}
close $channel

puts "eco: [llength $spares_used] spare cells used, [llength $touched] nets touched, [llength $rerouted] nets rerouted"
puts "eco: route $violations violations, $opens wiring faults"
foreach corner {slow fast} {
    puts "eco: setup $corner [dict get $slack_before setup_$corner] -> [dict get $slack_after setup_$corner] ps,\
        hold $corner [dict get $slack_before hold_$corner] -> [dict get $slack_after hold_$corner] ps"
}
timing_summary final [dict create spare_cells_used [llength $spares_used] nets_touched [llength $touched] \
    nets_rerouted [llength $rerouted] drc $violations wiring $opens]
