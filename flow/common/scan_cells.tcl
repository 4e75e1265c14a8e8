# =============================================================================
# scan_cells.tcl
# Scan equivalents of the kit's flip-flops
# =============================================================================

# Plain flip-flop, its scan flip-flop (same data, clock, reset and output pins)
set ::scan_cell_map {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# Clock gates whose test enable joins scan_en
set ::scan_clock_gates {sg13g2_slgcp_1}

# Tie cells that lose their last load are removed
proc remove_idle_tie {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    foreach inst $drivers {
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
}
