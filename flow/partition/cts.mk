# =============================================================================
# cts.mk
# Clock tree settings of the link partition
# =============================================================================

# The kit's fan-out limit of 8 binds the tree's leaves too
export CTS_CLUSTER_SIZE = 8

# Timing is repaired after the SDC has been read on the built tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_COMMON)/post_cts.tcl
