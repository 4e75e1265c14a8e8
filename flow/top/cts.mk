# =============================================================================
# cts.mk
# Clock tree and post-tree repair settings of the top
# =============================================================================

# The kit's fanout limit of 8 binds the tree's leaves too. The root gates and
# clock muxes of the shift sequencer are named in the constraints, so the
# tree builder makes no copies of them.
export CTS_ARGS = -sink_clustering_size 8 -no_gate_clones

# The bank fences come off and the SRAMs' core clock pins get a root buffer
# of their own before the tree.
# After it, that root and the write clock gate on the pixel tree move up
# their trees until the SRAM clock pins lead their registers by this much at
# the slow corner. The fast corner's lead comes out at about 0.4 times the
# slow one's, so the slow target sits a little above 1.0 ns to keep the fast
# lead near its 0.5 ns.
export PRE_CTS_TCL     = $(TOP_FLOW)/pre_cts.tcl
export SRAM_CLOCK_LEAD = 1.05

# The pixel inputs' hold reference stands this much after the fast mean (ns)
export PIXEL_REFERENCE_BIAS = 0.04

# Root gate enables longer than this get a buffer beside their driver (um)
export ROOT_ENABLE_SPLIT = 500

# Buffers in front of each partition's clock pin, which bring its registers
# to the top's mean arrival at the fast corner too
export PARTITION_CLOCK_CELLS = sg13g2_buf_2 sg13g2_buf_2

# Timing is repaired once the SDC is read again on the built tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TOP_FLOW)/post_cts.tcl
export LEVEL_SDC              = $(SDC_FILE)

# Hold margins at both corners. The repairs on estimated wires only mend
# misses, because the routed design is repaired once more on its extracted
# wires (route.mk). IHP's SRAM inputs, whose hold rests on the clock lead,
# keep a margin that post_cts.tcl pads with delay cells, and the scan modes,
# which only this stage repairs, keep one of their own. With 0.1 ns
# everywhere the hold cells took 3.7% of the standard-cell area; with 0.06 ns
# at the SRAM inputs 47 of them missed hold at sign-off by up to 0.018 ns.
export HOLD_SLACK_MARGIN = 0.0
export SCAN_HOLD_MARGIN  = 0.03
export SRAM_HOLD_MARGIN  = 0.1
export SRAM_HOLD_CELL    = sg13g2_dlygate4sd1_1
