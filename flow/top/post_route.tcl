# =============================================================================
# post_route.tcl
# Timing repair on the routed, extracted top
# =============================================================================

# Hold at the partitions' register inputs rests on the skew between two
# trees, which the estimates misjudge: ends that met by 0.06 ns on them
# missed by 0.05 ns once extracted. The routed design is repaired on its
# extracted parasitics and routed again. Only the ends that miss the margin
# are padded: keeping slack in hand at the others added 470 hold cells for
# 51 ends.
define_process_corner -ext_model_index 0 X
repair_routed_timing -rounds 2 -hold_margin $::env(ROUTED_HOLD_MARGIN) \
    -hold_args {-hold_missed_only} \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -route_args $::env(DETAILED_ROUTE_ARGS)
