# =============================================================================
# scan_mode_routed_hold.tcl
# Hold, slew and capacitance repair of the routed top in one scan mode
# =============================================================================

# The scan modes' hold, repaired on the tree's estimates, still missed by up
# to 0.19 ns at sign-off between the core root and the pixel root. Each scan
# mode is repaired once more on the routed design's extracted wires, which
# are then routed again.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_2_route.odb

set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(SCAN_HOLD_MODE)
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Slew and capacitance are repaired in the same rounds: nets that are constant
# in the functional mode, such as the root gates' enables and the reset
# bypass, switch only here.
define_process_corner -ext_model_index 0 X
source $::env(ROUTED_REPAIR_TCL)
routed_repair rounds 2 hold_margin $::env(SCAN_HOLD_MARGIN) hold_args {-hold_missed_only} \
    rules $::env(RCX_RULES) \
    route_args [concat $::env(DETAILED_ROUTE_ARGS) [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt]]

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
