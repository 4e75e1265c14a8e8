# =============================================================================
# route.mk
# Routing and finishing settings of the top
# =============================================================================

# -----------------------------------------------------------------------------
# Global routing
# -----------------------------------------------------------------------------

# The floorplan's layer adjustments serve the placer. The global route books
# more of each layer, because bank channel B carries the write words of its
# eight banks past the mouths of the vertical channels, where the read data
# and the BIST signatures turn down: at the floorplan's adjustments 3,012
# gcell edges overflowed there, with a channel 30 um narrower. Metal4 is
# booked in full and Metal2 to 65%, because the read data and signatures
# run down past the SRAMs' corners beside vertical channel 1, where no cell
# needs Metal2 for its pins: with 0.45 and 0.10 there, 7 to 78 vertical gcell
# edges at those corners stayed a track over capacity. The router's region
# adjustments can only take capacity away, so the layer-wide ones are
# lowered instead. The spare groups' cells in the channels took the last
# track at two gcell edges, one on Metal3 in channel B and one on Metal2 in
# vertical channel 1 above the partitions, until Metal3 and Metal2 gave up
# 0.05 more. The buffers of the 0.8 ns data limit took the last tracks at
# those corners again: four Metal3 edges a track over at bank 14's, and
# with Metal3 at 0.10, two Metal2 edges at bank 13's, then at 0.30 two
# vertical edges at bank 14's corners after the repair on the global route.
# Metal3 gave up another 0.05 and Metal2 another 0.10.
export PRE_GLOBAL_ROUTE_TCL  = $(TOP_FLOW)/pre_global_route.tcl
export GRT_LAYER_ADJUSTMENTS = Metal2 0.20 Metal3 0.05 Metal4 0.00 Metal5 0.05

# Diodes at the partitions' pins go in with the adjustments, ahead of the
# global route, and its antenna repair follows
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# Repair on the global route's parasitics runs in a hook of its own. Its
# slew margin (percent) is the largest of the flow's: the global route shows
# the detours that the crowded bank channels impose, and a net near the
# limit there is buffered while the rows still have room. Two-pin wires of
# 800 um in bank channel B, buffered at placement for 0.72 ns, read 0.73 ns
# on sign-off's parasitics before the ECO and up to 0.84 ns once the ECO had
# routed them again (release 1.4's run record); the routed repairs, on the
# flow's own extraction, read them under the limit.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(TOP_FLOW)/post_global_route.tcl
export TOP_GRT_SLEW_MARGIN     = 20

# -----------------------------------------------------------------------------
# Detailed routing
# -----------------------------------------------------------------------------

# Antennas left after the global route are cured with metal bridges inside
# the detailed route, and no second route for diodes follows.
export DETAILED_ROUTE_ARGS = $(ROUTER_ANTENNA_ARGS) -droute_end_iter 64 -verbose 1

# Hold is first repaired on the extracted routes, after the write clock
# branches (top.mk), in the functional and both scan modes, to this margin.
# The layout tool's own extraction reads the SRAM write inputs' hold about
# 0.09 ns better than sign-off's, so the ECO on sign-off's parasitics closes
# hold, and this margin only keeps the flow's own result clear of its misses.
export ROUTED_HOLD_MARGIN = 0.02

# Slew margin of the repairs on the routed design (percent): sign-off's
# extraction read the longest data wires slower than the flow's own. (The
# layout tool holds this margin to about 8% where more would take in many
# pins.)
export ROUTED_SLEW_MARGIN = 10
export SCAN_HOLD_MARGIN   = 0.02

# Decap cells and plain fill go into the free rows ahead of the detailed
# route, as in the partition. The target lies above the 7.5 nF that the free
# rows of run 12's layout hold. Every ECO removes them and lays them again
# before its own route.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_COMMON)/decap.tcl
export DECAP_NET            = VDD
export DECAP_CELLS          = sg13g2_decap_8 0.0355 sg13g2_decap_4 0.0179
export DECAP_TARGET_CAP     = 10000
export FILL_CELLS           = sg13g2_fill_1 sg13g2_fill_2
