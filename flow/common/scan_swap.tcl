# =============================================================================
# scan_swap.tcl
# Flip-flops to scan flip-flops, test enables to scan_en
# =============================================================================

source $::env(FLOW_COMMON)/scan_cells.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]

# -----------------------------------------------------------------------------
# Flip-flops
# -----------------------------------------------------------------------------

# The scan cell has the plain cell's pins and adds SCD and SCE, so each
# flip-flop is rebuilt under its own name with the same connections.
set swapped 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $::scan_cell_map $plain]} {
        continue
    }
    set scan_master [$db findMaster [dict get $::scan_cell_map $plain]]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    incr swapped
}

# -----------------------------------------------------------------------------
# Clock gates
# -----------------------------------------------------------------------------

# Synthesis ties the gates' test enable low; in shift it must hold them open.
set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::scan_clock_gates} {
        lappend gates $inst
    }
}
foreach inst $gates {
    set test_enable [$inst findITerm SCE]
    set tie_net [$test_enable getNet]
    if {$tie_net ne "NULL"} {
        $test_enable disconnect
        remove_idle_tie $tie_net
    }
    $test_enable connect $scan_enable
}

utl::info FLW 901 "Scan swap: $swapped flip-flops, [llength $gates] clock gates on scan_en."
