# =============================================================================
# pre_cts.tcl
# Fences off, port buffers and SRAM clock root in, ahead of the tree
# =============================================================================

# The bank fences have held the banks' registers in front of their SRAMs
# through placement. They are taken off here, because a fence is kept with
# the layout and a fresh placement check then flags every member of it, while
# the later steps only move cells by a few sites.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# Input ports that still meet logic straight (pixel_rst_n did, at its
# reset synchronizer and test bypass) get a buffer of their own at the port
set clock_ports {core_clk pixel_clk ring_clk}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}
        || [$bterm getName] in $clock_ports || $net eq "NULL"} {
        continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
        if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            set bare 1
        }
    }
    if {$bare} {
        insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] \
            -buffer_name input -net_name input_net
        utl::info FLW 942 "Input buffer at port [$bterm getName]."
    }
}

# The tree's repair hung the pixel reset synchronizer straight on its port
# again, beside the port's buffer, so the reset ports' nets are kept as they
# are
foreach port {core_rst_n pixel_rst_n ring_rst_n} {
    set_dont_touch [get_nets -of_objects [get_ports $port]]
}

source [file join [file dirname [info script]] sram_clock_root.tcl]
