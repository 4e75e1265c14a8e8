# =============================================================================
# place_repair.tcl
# Setup repair of the placed top
# =============================================================================

# Setup only. Hold waits for the clock tree, whose lead at the SRAM clock
# pins closes hold at the SRAM inputs. Padding those 1,568 pins now would
# cost several times the hold-buffer budget.
estimate_parasitics -placement
source $::env(SETUP_REPAIR_TCL)
setup_repair margin $::env(TOP_SETUP_MARGIN) tns $::env(TNS_END_PERCENT) label "placement setup repair"

# Repair buffers and new sizes are legalized in place
detailed_placement
check_placement
estimate_parasitics -placement
