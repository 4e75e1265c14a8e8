# =============================================================================
# post_route.tcl
# Slew, capacitance and setup repair of the routed, extracted partition
# =============================================================================

# The data limit is repaired once more on the extracted wires, with setup,
# and the touched nets are routed again. Hold was repaired with its margin
# before routing and is left alone here.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
define_process_corner -ext_model_index 0 X

set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

source $::env(ROUTED_REPAIR_TCL)
routed_repair rounds 2 hold 0 design_args [list -slew_margin $::env(ROUTED_SLEW_MARGIN)] \
    rules $::env(RCX_RULES) \
    route_args [list -verbose 1 -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt]

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
