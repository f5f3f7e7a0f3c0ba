# ============================================================================
# final.tcl    Final database, DEF and netlist
# ============================================================================

source $::env(FLOW_DIR)/common/open.tcl
load_stage 9_eco

puts "macros: [check_macros]"
check_supplies
check_placement -verbose

save_stage final
write_verilog $results/final.v
