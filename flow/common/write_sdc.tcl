# ============================================================================
# write_sdc.tcl    Constraints of one mode against the final tree
# ============================================================================

source $::env(FLOW_DIR)/common/open.tcl
load_stage final
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
source $::env(FLOW_DIR)/common/report.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
extract_to_timer $results/sdc_$::env(MODE).spef

# The reference pins that the port budgets take from the tree are written
# out as plain constraints, so that the file reads without the sign-off
# procedures.
write_sdc -digits 3 $::env(SDC_OUT)
