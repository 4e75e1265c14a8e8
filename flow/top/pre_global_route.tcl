# =============================================================================
# pre_global_route.tcl
# Layer capacity and partition diodes ahead of the global route
# =============================================================================

source $::env(FLOW_COMMON)/grt_layers.tcl
source [file join [file dirname [info script]] partition_antennas.tcl]
