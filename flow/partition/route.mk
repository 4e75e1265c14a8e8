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

# Decap cells and plain fill go into the free rows ahead of the detailed
# route, so that the router keeps its Metal1 clear of the decaps'. Their
# capacitance is in pF at 1.2 V, from the kit's transistor models. The target
# lies above the 170 pF that the free rows hold, so every gap of four sites
# or more takes a decap, and only the two narrowest fill cells are needed.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_COMMON)/decap.tcl
export DECAP_NET            = VDD
export DECAP_CELLS          = sg13g2_decap_8 0.0355 sg13g2_decap_4 0.0179
export DECAP_TARGET_CAP     = 1000
export FILL_CELLS           = sg13g2_fill_1 sg13g2_fill_2

# -----------------------------------------------------------------------------
# Repair on the extracted wires
# -----------------------------------------------------------------------------

# Slew margin of the repair after routing (percent), for the difference
# between the flow's extraction and sign-off's
export ROUTED_SLEW_MARGIN = 10
