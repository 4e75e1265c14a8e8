# =============================================================================
# post_route.tcl
# Timing repair on the routed, extracted top
# =============================================================================

# Hold is repaired here for the first time, on the extracted parasitics,
# and the design is routed again. Only the ends that miss the margin are
# padded: keeping slack in hand at the others added 470 hold cells for 51
# ends.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
define_process_corner -ext_model_index 0 X

# The constraints are read again on the extracted tree, so that the port
# budgets' reference registers are chosen on it: it reaches the registers
# up to 0.4 ns sooner than the estimates that chose them before
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $::env(RESULTS_DIR) post_route_reference.spef]
write_spef $spef
read_spef $spef
file delete $spef
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] port_reference.tcl]

source $::env(ROUTED_REPAIR_TCL)
routed_repair rounds 2 hold_margin $::env(ROUTED_HOLD_MARGIN) hold_missed_only 1 \
    design_args [list -slew_margin $::env(ROUTED_SLEW_MARGIN)] rules $::env(RCX_RULES) \
    route_args [concat $::env(DETAILED_ROUTE_ARGS) [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt]]

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
