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

# Each chain takes a column of the flops. It climbs the west half of its
# column and comes back down the east half, so both ends lie near the pins,
# with rows of flops taken in alternate directions.
proc chain_order {flops count} {
    set sorted [lsort -real -index 1 $flops]
    set per [expr {int(ceil(double([llength $sorted]) / $count))}]
    set chains {}
    for {set c 0} {$c < $count} {incr c} {
        set column [lrange $sorted [expr {$c * $per}] [expr {($c + 1) * $per - 1}]]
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

set avoid [expr {[info exists scan_end_avoid] ? $scan_end_avoid : {}}]
foreach port [dict keys $groups] {
    if {![info exists scan_chains_$port]} {
        error "no chains are set for the scan flops on clock $port"
    }
    set indices [set scan_chains_$port]
    set chains [chain_order [dict get $groups $port] [llength $indices]]
    foreach index $indices order $chains {
        set in [$block findNet "scan_in\[$index\]"]
        if {$in eq "NULL"} {
            error "scan input $index is missing"
        }

        # A chain must not end on the first stage of a synchronizer, whose
        # output would then reach a port untimed.
        set last [expr {[llength $order] - 1}]
        while {$last > 0 && [llength $avoid] && [regexp [join $avoid |] [[lindex $order $last] getName]]} {
            incr last -1
        }
        if {$last < [llength $order] - 1} {
            set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
        }

        set previous $in
        foreach inst $order {
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
                [$inst findITerm QN] connect $previous
            }
        }
        lassign [[lindex $order end] getOrigin] x y
        drive_scan_out $index $previous $x $y
        puts "scan chain $index on $port: [llength $order] flops"
    }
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
