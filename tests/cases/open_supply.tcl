# ============================================================================
# open_supply.tcl    Edit that leaves one cell without VDD
# ============================================================================

set victim [lindex [[ord::get_db_block] getInsts] 100]
[$victim findITerm VDD] disconnect
