# =============================================================================
# scan_mode_hold.tcl
# Hold repair of the built tree in one scan mode
# =============================================================================

# In the scan modes the pixel and ring registers run on the top's root through
# the clock muxes, so scan links and crossings between the roots become
# paths of one clock, with the muxes' and the trees' skew between them. The
# flow's own repair times the functional clocks, where they have no hold
# check, so each scan mode's hold is repaired here on the tree's database.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb

set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(SCAN_HOLD_MODE)
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

repair_timing -hold -hold_margin $::env(SCAN_HOLD_MARGIN) -hold_missed_only -verbose
detailed_placement
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
