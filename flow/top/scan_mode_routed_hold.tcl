# =============================================================================
# scan_mode_routed_hold.tcl
# Hold, slew and capacitance repair of the routed top in one repair mode
# =============================================================================

# The scan modes' hold, repaired on the tree's estimates, still missed by up
# to 0.19 ns at sign-off between the core root and the pixel root. Each scan
# mode is repaired once more on the routed design's extracted wires, which
# are then routed again. The session with test_mode free (repair_mode.tcl)
# repairs slew and capacitance alone, since its hold paths exist in no mode.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_2_route.odb

source [file join [file dirname [info script]] repair_mode.tcl]
read_repair_mode $::env(SCAN_HOLD_MODE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Slew and capacitance are repaired in the same rounds: nets that are constant
# in the functional mode, such as the root gates' enables and the reset
# bypass, switch only here.
define_process_corner -ext_model_index 0 X
source $::env(ROUTED_REPAIR_TCL)
routed_repair rounds 2 hold [expr {$::env(SCAN_HOLD_MODE) ne "test_mode_free"}] \
    hold_margin $::env(SCAN_HOLD_MARGIN) hold_missed_only 1 \
    design_args [list -slew_margin $::env(ROUTED_SLEW_MARGIN)] rules $::env(RCX_RULES) \
    route_args [concat $::env(DETAILED_ROUTE_ARGS) [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt]]

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
