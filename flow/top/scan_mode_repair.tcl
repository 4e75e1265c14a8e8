# =============================================================================
# scan_mode_repair.tcl
# Slew, capacitance and fanout repair of the top in one scan mode, after the tree
# =============================================================================

# The root gates' enables and the reset ports' paths through the bypass are
# constant in the flow's functional mode, so its repairs never see them. In
# the scan modes they switch: each mode gets a repair of its own on the built
# tree, in a session of its own, before global routing.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb

set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(SCAN_REPAIR_MODE)
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

repair_design_helper
detailed_placement
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
