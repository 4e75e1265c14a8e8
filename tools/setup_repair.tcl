# =============================================================================
# setup_repair.tcl
# Setup repair of the failing ends only, before routing
# =============================================================================

# The layout scripts call setup_repair with settings by name, so that they
# name no option of the layout tool's own. Settings:
#   margin   setup slack to aim for (ns); below 0 the repair keeps no slack
#            in hand
#   tns      share of the failing ends to repair (percent)
#   corner   corner whose worst slack decides whether anything fails
#   label    name of the step in the log
#
# With no failing end nothing is changed. Before routing, laypnr's
# repair_timing otherwise sizes and buffers every cell for slack and area,
# the ends that meet included (its message RSZ-9969): on release 1.4's
# placed top, with no failing end, it took out 4,618 buffers and put in
# 8,117. With failing ends, -few_cells cuts it to steps that change a few
# cells of the failing paths at a time, each timed.
proc setup_repair {args} {
    set settings [dict merge {margin 0 tns 100 corner slow label "setup repair"} $args]
    if {[sta::find_corner [dict get $settings corner]] eq "NULL"} {
        utl::error FLW 990 "[dict get $settings label]: no corner [dict get $settings corner]."
    }
    set worst [worst_slack -max -corner [dict get $settings corner]]
    if {$worst >= 0} {
        utl::info FLW 991 [format "%s: worst setup slack %.3f ns at the %s corner, no failing end, nothing repaired" \
                               [dict get $settings label] $worst [dict get $settings corner]]
        return
    }
    utl::info FLW 992 [format "%s: worst setup slack %.3f ns at the %s corner, failing ends repaired" \
                           [dict get $settings label] $worst [dict get $settings corner]]
    repair_timing -setup -few_cells -setup_margin [dict get $settings margin] \
        -repair_tns [dict get $settings tns] -verbose
}
