# =============================================================================
# cts.mk
# Clock tree and post-tree repair settings of the top
# =============================================================================

# The kit's fanout limit of 8 binds the tree's leaves too. The root gates and
# clock muxes of the shift sequencer are named in the constraints, so the
# tree builder makes no copies of them.
export CTS_ARGS = -sink_clustering_size 8 -no_gate_clones -buf_list "sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16"

# The bank fences come off and the SRAMs' core clock pins get a root buffer
# of their own before the tree.
# After it, that root and the write clock gate on the pixel tree move up
# their trees until the SRAM clock pins lead their registers by these
# targets at the slow corner. The lead's window (top.mk) is widest near 3 ns,
# and its lower edge, set by the write data's hold at the fast corner, is the
# one in reach. The core root goes to the top of its tree, below the root
# gate. The write clock gate stays one net below the pixel clock mux: on the
# mux's own output the lead was estimated 0.03 ns longer, but once extracted
# the write port needed 311 more hold cells. Since the 0.3 ns clock-path
# limit, the gate's wire from the top of the pixel tree is repeated and the
# rest of the tree is delayed instead (post_cts.tcl); the extracted A_CLK
# leads then came about 0.3 ns under the estimate here, and the far columns
# 0.3 ns under the mean, so the pixel target lies that much higher.
export PRE_CTS_TCL           = $(TOP_FLOW)/pre_cts.tcl
export SRAM_CLOCK_LEAD_CORE  = 1.4
export SRAM_CLOCK_LEAD_PIXEL = 1.55

# The pixel inputs' hold reference stands this much after the fast mean (ns)
export PIXEL_REFERENCE_BIAS = 0.04

# Buffers in front of each partition's clock pin, which bring its registers
# to the top's mean arrival at the fast corner too
export PARTITION_CLOCK_CELLS = sg13g2_buf_2 sg13g2_buf_2

# Timing is repaired once the SDC is read again on the built tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TOP_FLOW)/post_cts.tcl
export LEVEL_SDC              = $(SDC_FILE)

# Hold is repaired on the routed design alone (post_cts.tcl says why). The
# ECO pads the SRAM inputs with this cell.
export HOLD_SLACK_MARGIN = 0.0
export SRAM_HOLD_CELL    = sg13g2_dlygate4sd1_1

# Clock-path slew after the lead (clock_slew.tcl): repeaters on the SRAM
# roots' wires, and sizing to a target below the SDC's 0.3 ns, since the
# tree's wires are only estimated here
export CLOCK_REPEATER_CELL = sg13g2_buf_16
export CLOCK_REPEAT_STEP   = 600
export CLOCK_SLEW_TARGET   = 0.24

# Buffers that may go in front of the pixel tree's root to bring the write
# registers' lead over the A_CLK pins to SRAM_CLOCK_LEAD_PIXEL, and in front
# of the top's core tree and the partitions' clock pins to bring the core
# SRAM pins' lead to SRAM_CORE_TREE_LEAD. Extraction read the core pins'
# lead about 0.25 ns under the estimate, and the least pin 0.19 ns under
# the mean, after the root's wire was repeated. Each list names the first
# buffer's cell, which drives the tree or the partition's clock pin, and
# the cell of every later one, which drives only the next buffer's input:
# release 1.3 made all five in front of the core tree and each partition
# sg13g2_buf_16 (25 cells, 0.56 mW in run 29), where a sg13g2_buf_2 drives
# the 0.016 pF of the next buffer.
export TREE_DELAY_CELL      = sg13g2_buf_4
export CORE_TREE_DELAY_CELL = sg13g2_buf_16 sg13g2_buf_2
export TREE_DELAY_MAX       = 12
export SRAM_CORE_TREE_LEAD  = 1.45
