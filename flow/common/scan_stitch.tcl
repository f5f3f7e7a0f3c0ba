# ============================================================================
# scan_stitch.tcl    Scan chains stitched by placed location
# ============================================================================

# ----------------------------------------------------------------------------
# Clock of each scan flop
# ----------------------------------------------------------------------------

# Follow a clock pin back through clock gates, buffers and inverters to the
# port that feeds it.
proc clock_port {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set iterm ""
        foreach pin {CLK A} {
            if {[$inst findITerm $pin] ne "NULL"} {
                set iterm [$inst findITerm $pin]
                break
            }
        }
        if {$iterm eq ""} {
            return ""
        }
    }
    return ""
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

# Each chain takes a column of the flops, as many as its size. It climbs the
# west half of its column and comes back down the east half, so both ends
# lie near the pins, with rows of flops taken in alternate directions.
proc chain_order {flops sizes} {
    set sorted [lsort -real -index 1 $flops]
    set chains {}
    set start 0
    foreach size $sizes {
        set column [lrange $sorted $start [expr {$start + $size - 1}]]
        incr start $size
        set half [expr {[llength $column] / 2}]
        set west [lrange $column 0 [expr {$half - 1}]]
        set east [lrange $column $half end]
        set order {}
        foreach part [list $west $east] direction {up down} {
            set rows [dict create]
            foreach flop $part {
                dict lappend rows [expr {int([lindex $flop 2] / [ord::microns_to_dbu 1.08])}] $flop
            }
            set keys [lsort -integer [dict keys $rows]]
            if {$direction eq "down"} {
                set keys [lreverse $keys]
            }
            set flip 0
            foreach key $keys {
                set row [lsort -real -index 1 [dict get $rows $key]]
                if {$flip} {
                    set row [lreverse $row]
                }
                set flip [expr {!$flip}]
                foreach flop $row {
                    lappend order [lindex $flop 0]
                }
            }
        }
        lappend chains $order
    }
    return $chains
}

# ----------------------------------------------------------------------------
# Scan outputs
# ----------------------------------------------------------------------------

# The RTL ties each scan output low. The tie cell goes, and a buffer drives
# the port from the chain, keeping the port load off the functional net.
proc drive_scan_out {index from x y} {
    set block [ord::get_db_block]
    set out [$block findNet "scan_out\[$index\]"]
    if {$out eq "NULL"} {
        error "scan output $index is missing"
    }
    foreach iterm [$out getITerms] {
        set tie [$iterm getInst]
        $iterm disconnect
        if {[regexp {^TIE} [[$tie getMaster] getName]]} {
            set used 0
            foreach other [$tie getITerms] {
                if {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] eq "SIGNAL"} {
                    set used 1
                }
            }
            if {!$used} {
                odb::dbInst_destroy $tie
            }
        }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_out_buffer] "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $from
    [$buffer findITerm Y] connect $out
    $buffer setOrigin $x $y
    $buffer setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Own chains
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set groups [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
    set port [clock_port [$inst findITerm CLK]]
    if {$port eq ""} {
        error "scan flop [$inst getName] has no clock port"
    }
    lassign [center $inst] x y
    dict lappend groups $port [list $inst $x $y]
}

# Chain sizes: every chain gets an even share of all own flops. A clock
# with one chain fills it, and a clock with several shares out its flops
# so that each chain comes to the share.
set clocks {}
set total 0
foreach port [dict keys $groups] {
    if {![info exists scan_chains_$port]} {
        error "no chains are set for the scan flops on clock $port"
    }
    lappend clocks $port
    incr total [llength [dict get $groups $port]]
}
set clocks [lsort -command {apply {{a b} {expr {[llength [set ::scan_chains_$a]] - [llength [set ::scan_chains_$b]]}}}} $clocks]
if {![info exists scan_clock_order]} {
    set scan_clock_order $clocks
}
set indices {}
foreach port $clocks {
    foreach index [set scan_chains_$port] {
        if {$index ni $indices} {
            lappend indices $index
        }
    }
}
set share [expr {int(ceil(double($total) / [llength $indices]))}]
set filled [dict create]
set segments [dict create]
foreach port $clocks {
    set chains [set scan_chains_$port]
    set count [llength [dict get $groups $port]]
    set sizes {}
    foreach index $chains {
        set room [expr {$share - ([dict exists $filled $index] ? [dict get $filled $index] : 0)}]
        lappend sizes [expr {max(0, min($room, $count - [tcl::mathop::+ 0 {*}$sizes]))}]
    }
    set rest [expr {$count - [tcl::mathop::+ 0 {*}$sizes]}]
    lset sizes end [expr {[lindex $sizes end] + $rest}]
    foreach index $chains size $sizes order [chain_order [dict get $groups $port] $sizes] {
        dict incr filled $index $size
        dict lappend segments $index [list $port $order]
    }
}

# A chain that passes from one clock to another does so through a lockup
# latch on the clock of the flops before it. The latch is open while that
# clock is low, so the next flop's clock may arrive up to half a shift
# period late.
set avoid [expr {[info exists scan_end_avoid] ? $scan_end_avoid : {}}]
foreach index [lsort -integer [dict keys $segments]] {
    set in [$block findNet "scan_in\[$index\]"]
    if {$in eq "NULL"} {
        error "scan input $index is missing"
    }
    set parts [lsort -command {apply {{a b} {
        expr {[lsearch $::scan_clock_order [lindex $a 0]] - [lsearch $::scan_clock_order [lindex $b 0]]}
    }}} [dict get $segments $index]]

    # A chain must not end on the first stage of a synchronizer, whose
    # output would then reach a port untimed.
    set order [lindex $parts end 1]
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [llength $avoid] && [regexp [join $avoid |] [[lindex $order $last] getName]]} {
        incr last -1
    }
    if {$last < [llength $order] - 1} {
        set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    }
    lset parts end 1 $order

    set previous $in
    set length 0
    set names {}
    foreach part $parts {
        lassign $part port order
        if {$length > 0} {
            set tail [lindex $names end]
            set latch [odb::dbInst_create $block [[ord::get_db] findMaster $scan_lockup_cell] "scan_lockup_$index"]
            [$latch findITerm D] connect $previous
            [$latch findITerm CLK] connect [[$tail findITerm CLK] getNet]
            set previous [odb::dbNet_create $block "scan_lockup_${index}_q"]
            [$latch findITerm Q] connect $previous
            lassign [$tail getOrigin] x y
            $latch setOrigin $x $y
            $latch setPlacementStatus PLACED
        }
        foreach inst $order {
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
                [$inst findITerm QN] connect $previous
            }
            lappend names $inst
        }
        incr length [llength $order]
        puts "scan chain $index on $port: [llength $order] flops"
    }
    lassign [[lindex $names end] getOrigin] x y
    drive_scan_out $index $previous $x $y
    puts "scan chain $index: $length flops"
}

# ----------------------------------------------------------------------------
# Chains of hardened blocks
# ----------------------------------------------------------------------------

# Block s carries top chains s * n to s * n + n - 1 between its own ports.
if {[info exists scan_block_chains]} {
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || ![regexp "^$slice_pattern\$" [$inst getName] -> slice]} continue
        for {set chain 0} {$chain < $scan_block_chains} {incr chain} {
            set iterm [$inst findITerm "scan_out\[$chain\]"]
            if {$iterm eq "NULL"} {
                error "[$inst getName] has no scan_out\[$chain\]"
            }
            set from [$iterm getNet]
            if {$from eq "NULL"} {
                set from [odb::dbNet_create $block "[$inst getName]_scan_out_$chain"]
                $iterm connect $from
            }
            set box [$iterm getBBox]
            drive_scan_out [expr {$slice * $scan_block_chains + $chain}] $from [$box xMin] [$box yMin]
        }
        puts "scan chains of [$inst getName] joined to the top ports"
    }
}
global_connect
