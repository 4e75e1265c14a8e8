# =============================================================================
# eco_slew.tcl
# Second ECO pass on the routed top: the wires that the hold ECO's own route
# left over a slew limit, on sign-off's parasitics of its layout
# =============================================================================

# The hold ECO routes some 2,000 touched nets again, and a few long wires in
# bank channel B come back over the 0.8 ns limit by up to 0.01 to 0.09 ns
# where sign-off had read them under it (release 1.4's run record; the
# flow's own extraction reads them under the limit). This pass reads the
# ECO's layout with sign-off's parasitics of it, takes the nets with a load
# pin over the limit less ECO_SLEW2_MARGIN percent in any scene, and gives
# each the next size of its driver, or, with one load and more wire than
# ECO_REROUTE_SPLIT um, a buffer halfway (eco::strengthen_wires). Ends that
# then miss hold are padded as in the hold ECO, and only the touched nets
# are routed again. With no such net it writes the layout unchanged. The
# route can also lengthen a clock wire: release 1.5's hold ECO took one
# SRAM root branch from under the hold ECO's 0.28 ns target to 0.315 ns
# against the 0.3 ns clock-path limit, so the clock cells get the hold
# ECO's clock repair again (eco::repair_clock_slew).

source [file join [file dirname [info script]] eco_session.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]

set limit [expr {$::env(ECO_SLEW2_LIMIT) * (1.0 - $::env(ECO_SLEW2_MARGIN) / 100.0)}]
set over {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [get_pins -quiet [get_full_name [get_cells [$inst getName]]]/[[$iterm getMTerm] getName]]
        if {$pin ne "" && [get_property $pin slew_max] > $limit} {
            dict set over [$net getName] $net
        }
    }
}
utl::info FLW 969 [format "ECO slew pass: %d nets with a pin over %.3f ns." [dict size $over] $limit]

lassign [eco::strengthen_wires [dict values $over] 0 $limit $::env(ECO_REROUTE_SPLIT) \
             $::env(ECO_REROUTE_BUFFER) eco_slew_split] sized splits
utl::info FLW 968 "ECO slew pass: $sized drivers sized up, $splits wires split."
report_scenes strengthened

source $::env(FLOW_COMMON)/clock_slew.tcl
lassign [eco::repair_clock_slew eco_slew_clock_repeat] clock_sized clock_repeaters
utl::info FLW 975 "ECO slew pass: $clock_sized clock cells sized up, $clock_repeaters clock repeaters added."
report_scenes clock

source $::env(HOLD_REPAIR_TCL)
hold_repair margin $::env(ECO_HOLD_MARGIN) missed_only 1 keep_places 1
report_scenes repaired

lassign [eco_touched] touched_insts touched_nets
utl::info FLW 962 "ECO slew pass: [dict size $touched_insts] cells new or resized, [dict size $touched_nets] nets touched."
eco::legalize_and_route $touched_insts [dict values $touched_nets] $::env(REPORTS_DIR)/eco_slew_drc.rpt

write_db $::env(RESULTS_DIR)/6_1_fill.odb
