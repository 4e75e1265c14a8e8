# =============================================================================
# eco_final.tcl
# Database of the spliced ECO layout, with its checks
# =============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_def $::env(ECO_SPLICED_DEF)

set block [ord::get_db_block]

# DEF carries no dont_touch: spare gates and ties get it back as release 1.1
# placed them, flops stay free
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match *sdfrbpq* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
    }
}

# -----------------------------------------------------------------------------
# Checks of the whole layout
# -----------------------------------------------------------------------------

set opens [check_wiring]
detailed_route -check_only -output_drc $::env(ECO_ROUTE_REPORTS)/final_drc.rpt
check_antennas -report_file $::env(ECO_ROUTE_REPORTS)/final_antenna.log
# A missing report is no clean route: the line then names no count, which
# the route check fails
set markers unread
if {[file exists $::env(ECO_ROUTE_REPORTS)/final_drc.rpt]} {
    set in [open $::env(ECO_ROUTE_REPORTS)/final_drc.rpt]
    set markers [regexp -all -line {^violation type} [read $in]]
    close $in
}
puts "ECO final: wiring faults $opens, router markers $markers"

write_db $::env(ECO_FINAL_DB)
