# =============================================================================
# eco_procs.tcl
# Legalization and routing of an ECO on the routed top
# =============================================================================

namespace eval eco {}

# Every placed cell but the ECO's own (a dict by name) is locked while the
# placement is legalized, so that only new and resized cells move. Decaps and
# fill go back in before the nets that the ECO touched lose their wires and
# are routed again inside the incremental global route that the caller opened.
proc eco::legalize_and_route {moved_insts touched_nets drc_report} {
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moved_insts [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # The caller's remove_fillers took the decaps out with the fill. They go
    # back ahead of the route, so that the router sees their Metal1, and the
    # fill cells, narrower than any decap, close the gaps between them.
    filler_placement [concat [dict keys $::env(DECAP_CELLS)] $::env(FILL_CELLS)]
    global_connect

    foreach net $touched_nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route {*}$::env(DETAILED_ROUTE_ARGS) -output_drc $drc_report
    check_placement -verbose
}
