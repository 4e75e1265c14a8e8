# =============================================================================
# routed_repair.tcl
# Repair of a routed design on extracted wires, routed again after each round
# =============================================================================

# The layout scripts call routed_repair with settings by name, so that they
# name no command of the layout tool's own. Settings:
#   rounds        most rounds of repair
#   hold_margin   hold slack to aim for (ns)
#   hold_missed_only  1 pads only the ends that miss the hold margin
#   hold          0 leaves hold alone
#   design        0 leaves slew and capacitance alone
#   design_args   options of OpenROAD's repair_design
#   rules         extraction rules of the kit
#   route_args    options of OpenROAD's detailed_route
proc routed_repair {args} {
    set settings [dict merge {rounds 2 hold_margin 0 hold_missed_only 0 hold 1 design 1 design_args {} rules {}
                              route_args {}} $args]
    set command [list repair_routed_timing -rounds [dict get $settings rounds] \
                     -hold_margin [dict get $settings hold_margin] \
                     -extract_args [list -ext_model_file [dict get $settings rules]] \
                     -route_args [dict get $settings route_args]]
    if {[dict get $settings hold_missed_only]} {
        lappend command -hold_args {-hold_missed_only}
    }
    if {[dict get $settings design_args] ne ""} {
        lappend command -design_args [dict get $settings design_args]
    }
    if {![dict get $settings hold]} {
        lappend command -skip_hold
    }
    if {![dict get $settings design]} {
        lappend command -skip_design
    }
    {*}$command
}
