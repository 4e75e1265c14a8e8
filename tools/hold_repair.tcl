# =============================================================================
# hold_repair.tcl
# Hold repair of a routed design that moves no placed cell
# =============================================================================

# The hold ECO calls hold_repair with settings by name, so that it names no
# option of the layout tool's own. Settings:
#   margin        hold slack to aim for (ns)
#   missed_only   1 pads only the ends that miss the margin
#   keep_places   1 moves no placed cell and places nothing again
#   size_down     0 gives no cell a smaller size
proc hold_repair {args} {
    set settings [dict merge {margin 0 missed_only 1 keep_places 1 size_down 1} $args]
    set command [list repair_timing -hold -hold_margin [dict get $settings margin]]
    if {[dict get $settings missed_only]} {
        lappend command -hold_missed_only
    }
    if {[dict get $settings keep_places]} {
        lappend command -skip_cell_moves -skip_placing_again
    }
    if {![dict get $settings size_down]} {
        lappend command -skip_size_down
    }
    lappend command -verbose
    {*}$command
}
