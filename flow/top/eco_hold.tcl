# =============================================================================
# eco_hold.tcl
# Setup sizing, slew repair and hold ECO of the top on sign-off parasitics
# =============================================================================

# Cells, database, sign-off's parasitics, scenes and the routing session
source [file join [file dirname [info script]] eco_session.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]

# -----------------------------------------------------------------------------
# Setup sizing
# -----------------------------------------------------------------------------

# Sign-off's parasitics and its 5% OCV read a few long paths worse than the
# flow did, and the worst of them ran through small drivers on long wires,
# with slews of 1.3 ns at the slow corner. The general setup repair took
# every such move back, since the ends that already missed hold at the fast
# corner got no better. Each driver on a path under the setup margin whose
# output slew passes the limit is sized up in place, a few rounds over.

set setup_scenes [lmap mode $modes {string cat ${mode}_slow}]
for {set round 1} {$round <= 3} {incr round} {
    set sized {}
    foreach path [find_timing_paths -path_delay max -scenes $setup_scenes -group_path_count 200 \
                      -endpoint_path_count 1 -slack_max $::env(ECO_SETUP_MARGIN)] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port] || [get_property $pin direction] ne "output"
                || [get_property $pin slew_max] < $::env(ECO_SETUP_SLEW)} {
                continue
            }
            set cell [get_cells -of_objects $pin]
            set larger [eco_larger_master [get_property $cell ref_name]]
            if {$larger ne "" && [lsearch $sized [get_full_name $cell]] < 0} {
                replace_cell $cell [lindex [get_lib_cells */$larger] 0]
                lappend sized [get_full_name $cell]
            }
        }
    }
    utl::info FLW 963 "ECO setup sizing, round $round: [llength $sized] drivers sized up."
    if {[llength $sized] == 0} {
        break
    }
}
report_scenes sized

# -----------------------------------------------------------------------------
# Data slew
# -----------------------------------------------------------------------------

# Sign-off's extraction reads some long data wires slower than the flow's own
# did: an inv_16 driving 0.9 mm of wire above partition 2 read 0.804 ns
# against the 0.8 ns limit. Slew and capacitance are repaired once more on
# sign-off's parasitics, in every scene, with the ECO's margin.
set cells_before [llength [$block getInsts]]
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
utl::info FLW 966 "ECO data slew: [expr {[llength [$block getInsts]] - $cells_before}] buffers added."
report_scenes slew

# -----------------------------------------------------------------------------
# Clock-path slew
# -----------------------------------------------------------------------------

# The tree's cells were sized on estimated wires after the tree was built.
# On sign-off's parasitics a few long clock wires still come near the SDC's
# 0.3 ns clock-path limit (a buffer feeding two partition root gates' leaves
# 1 mm to each side read 0.32 ns), and a few leaves near sign-off's 150 ps at
# the registers at the typical corner (eco::repair_clock_slew).
source $::env(FLOW_COMMON)/clock_slew.tcl
lassign [eco::repair_clock_slew eco_clock_repeat] clock_sized split_count
report_scenes clock

# -----------------------------------------------------------------------------
# SRAM input margin
# -----------------------------------------------------------------------------

# A delay cell goes in front of each SRAM input whose worst hold slack over
# all scenes is under the SRAM margin, a few rounds over. The write port's
# inputs have several nanoseconds of setup slack, so pins with less than
# 1 ns are left to the general repair below.
set sram_master [file rootname [file tail $::env(SRAM_LEF)]]
set sram_inputs {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        lappend sram_inputs [get_pins [$iterm getName]]
    }
}
utl::info FLW 960 "ECO: [llength $sram_inputs] live SRAM input pins."

source [file join [file dirname [info script]] sram_lead_procs.tcl]
sram_lead::pad_hold $sram_inputs $::env(ECO_SRAM_HOLD_MARGIN) $::env(SRAM_HOLD_CELL) 961 "ECO SRAM hold margin"

# -----------------------------------------------------------------------------
# Hold repair
# -----------------------------------------------------------------------------

# Only the ends under the margin are padded, and no cell of the clock tree
# or of the routed logic is moved
source $::env(HOLD_REPAIR_TCL)
hold_repair margin $::env(ECO_HOLD_MARGIN) missed_only 1 keep_places 1
report_scenes repaired

# -----------------------------------------------------------------------------
# Legalization
# -----------------------------------------------------------------------------

# Every touched net is routed again below, and a long one can come back
# slower than sign-off read it before: in bank channel B a buf_2 driving
# 790 um went from 0.646 to 0.837 ns once the ECO had routed it again, and
# a buf_8 driving 1,125 um read 0.890 ns (release 1.4's run record), while
# the flow's own extraction read both under the limit. So a touched data
# net whose wire is longer than ECO_REROUTE_LENGTH and whose slew on
# sign-off's parasitics passes ECO_REROUTE_SLEW at any pin gets the next
# size of its driver first, and a net with one load and more wire than
# ECO_REROUTE_SPLIT, whose slew the wire itself sets, a buffer halfway
# instead (eco::strengthen_wires).
lassign [eco_touched] touched_insts touched_nets
lassign [eco::strengthen_wires [dict values $touched_nets] $::env(ECO_REROUTE_LENGTH) $::env(ECO_REROUTE_SLEW) \
             $::env(ECO_REROUTE_SPLIT) $::env(ECO_REROUTE_BUFFER) eco_wire_split] reroute_sized reroute_split
utl::info FLW 968 "ECO long wires: $reroute_sized drivers of touched nets sized up, $reroute_split wires split."

lassign [eco_touched] touched_insts touched_nets
utl::info FLW 962 "ECO: [dict size $touched_insts] cells new or resized, [dict size $touched_nets] nets touched."

# -----------------------------------------------------------------------------
# Routing, fill and results
# -----------------------------------------------------------------------------

eco::legalize_and_route $touched_insts [dict values $touched_nets] $::env(REPORTS_DIR)/eco_drc.rpt

write_db $::env(RESULTS_DIR)/6_1_fill.odb
