# =============================================================================
# route.mk
# Routing and finishing settings of the link partition
# =============================================================================

# -----------------------------------------------------------------------------
# Global routing
# -----------------------------------------------------------------------------

# Metal3 is the only horizontal signal layer, so it keeps more of its tracks
# than the vertical ones, whose pin access crowds Metal2. With the spare
# groups placed, one Metal3 edge beside lane 1 stayed a track over at 0.15.
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_COMMON)/grt_layers.tcl
export GRT_LAYER_ADJUSTMENTS = Metal2 0.50 Metal3 0.10 Metal4 0.20

export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# -----------------------------------------------------------------------------
# Detailed routing
# -----------------------------------------------------------------------------

export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# No decap cells, which break the kit's Metal1 rules
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
