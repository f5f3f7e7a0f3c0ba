# ============================================================================
# eco_seeds.tcl    Release top with one fault for an ECO guard
# ============================================================================

# Each seed breaks one thing that the PARITY_SLICES ECO script must find
# unique or on the right clock. The names are those of the release 1.1 top.

source $::env(FLOW_DIR)/top/open.tcl
read_db $::env(ECO_BASE)
set block [ord::get_db_block]

proc add_cell {master name connections} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect [$::block findNet $net]
    }
}

switch $::env(SEED) {
    clock {
        # A clk spare flop moved onto the pclk leaf of its neighbour
        set leaf [[[$block findInst spare_23_sdfh_0] findITerm CLK] getNet]
        set clock_pin [[$block findInst spare_22_sdfh_0] findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect $leaf
    }
    select {
        # A second AND3 on the index bits of the pool-status select of slice 4
        set select [$block findInst [[[[$block findNet _16855_] getFirstOutput] getInst] getName]]
        add_cell AND3x1_ASAP7_75t_R seed_and3 [list A [[[$select findITerm A] getNet] getName] \
            B [[[$select findITerm B] getNet] getName] C [[[$select findITerm C] getNet] getName]]
    }
    reset {
        # A second buffered copy of the core reset term
        add_cell BUFx2_ASAP7_75t_R seed_buf {A _07246_}
    }
    address {
        # A second AO21 on the inverted apb_paddr[5]
        set term [[[$block findInst _19479_] findITerm A2] getNet]
        add_cell AO21x1_ASAP7_75t_R seed_ao21 [list A2 [$term getName]]
    }
    default {
        error "eco_seeds: no seed $::env(SEED)"
    }
}
write_db $::env(SEED_DB)
