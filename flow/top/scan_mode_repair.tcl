# =============================================================================
# scan_mode_repair.tcl
# Slew, capacitance and fanout repair of the top in one repair mode, after the tree
# =============================================================================

# The root gates' enables and the reset ports' paths through the bypass are
# constant in the flow's functional mode, so its repairs never see them. In
# the scan modes they switch: each mode gets a repair of its own on the built
# tree, in a session of its own, before global routing. test_mode itself is
# held in every mode, and its tree gets a session with it left free
# (repair_mode.tcl).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb

source [file join [file dirname [info script]] repair_mode.tcl]
read_repair_mode $::env(SCAN_REPAIR_MODE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

repair_design_helper
detailed_placement
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
