# =============================================================================
# scan_swap.tcl
# Scan swap of the top, the phase counter left plain
# =============================================================================

source $::env(FLOW_COMMON)/scan_swap.tcl

# The shift sequencer's phase counter stays out of the chains, since shift
# data in it would break the stagger of the root clocks. The common swap
# takes every flip-flop, so the counter's cells are turned back here.
set plain_cells {}
dict for {plain scan} $::scan_cell_map {
    dict set plain_cells $scan $plain
}

set restored 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set scan_master [[$inst getMaster] getName]
    if {![string match {u_scan_phase.phase*} [string map {\\ ""} $name]]
        || ![dict exists $plain_cells $scan_master]} {
        continue
    }
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {$net ne "NULL" && $pin ni {SCD SCE}} {
            lappend connections $pin $net
        }
    }
    odb::dbInst_destroy $inst
    set plain_inst [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $plain_cells $scan_master]] $name]
    foreach {pin net} $connections {
        [$plain_inst findITerm $pin] connect $net
    }
    incr restored
}
if {$restored == 0} {
    utl::error FLW 920 "Scan swap: no flip-flop of the phase counter u_scan_phase.phase found."
}
utl::info FLW 921 "Scan swap: $restored flip-flops of the phase counter kept out of the chains."
