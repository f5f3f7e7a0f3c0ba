# ============================================================================
# scan_swap.tcl    Plain flops swapped for their scan twins
# ============================================================================

source $::env(FLOW_DIR)/common/open.tcl
load_stage 2_pdn

set db    [ord::get_db]
set block [ord::get_db_block]

set enable [$block findNet $scan_enable]
if {$enable eq "NULL" || [$block findBTerm $scan_enable] eq "NULL"} {
    error "no scan enable port $scan_enable"
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# DFFHQNx<n> and SDFHx<n> share the QN output and the drive, so the twin
# stores the same value. The twin has two pins more, so the odb cannot swap
# the master in place: each flop is made anew under its own name with D, CLK
# and QN on their nets and SE on the enable. SI waits for the chains, which
# are stitched by location once the cells are placed.
set swapped 0
set left {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $master -> size flavor]} {
        if {[regexp {^DFF} $master] && ![regexp {^DFFASRHQN} $master]} {
            lappend left "[$inst getName] ($master)"
        }
        continue
    }
    set twin [$db findMaster SDFHx${size}_$flavor]
    if {$twin eq "NULL"} {
        error "no scan twin for $master"
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $enable
    incr swapped
}
if {[llength $left]} {
    error "[llength $left] flops have no scan twin, such as [lrange $left 0 4]"
}

# Asynchronous flops are the reset synchronizers, which stay out of scan.
set kept 0
foreach inst [$block getInsts] {
    if {[regexp {^DFFASRHQN} [[$inst getMaster] getName]]} {
        incr kept
    }
}
puts "scan flops: $swapped swapped, $kept synchronizer flops kept"

global_connect
check_supplies
save_stage 3_scan
