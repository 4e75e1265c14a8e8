# =============================================================================
# sram_clock_root.tcl
# Own root buffer for the SRAMs' core clock pins
# =============================================================================
#
# Run before the clock tree. The SRAMs' core clock pins (B_CLK and both BIST
# clocks) are moved behind one buffer in the middle of the arm, which the tree
# builder then treats as a sink and builds a tree under. After the tree,
# sram_clock_lead.tcl moves this buffer's input, and the input of the write
# clock gate on the pixel tree, up their trees to give the SRAMs their lead.

source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]

set sram_pins {}
set x_sum 0.0
set y_sum 0.0
set srams 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $outline::sram_master} {
        continue
    }
    foreach pin {B_CLK A_BIST_CLK B_BIST_CLK} {
        lappend sram_pins "[$inst getName]/$pin"
    }
    set box [$inst getBBox]
    set x_sum [expr {$x_sum + ([$box xMin] + [$box xMax]) / 2.0}]
    set y_sum [expr {$y_sum + ([$box yMin] + [$box yMax]) / 2.0}]
    incr srams
}
if {$srams != 16} {
    utl::error FLW 940 "SRAM clock root: $srams SRAMs found, 16 expected."
}

# The arm's centre lies in the back-to-back gap between rows 2 and 3, which
# has no rows, so the buffer goes to the nearest row of bank channel B.
set dbu [$block getDbUnitsPerMicron]
set x [expr {$x_sum / $srams / $dbu}]
set y [expr {$outline::sram_row_y(3) - $outline::sram_pin_halo - 2 * $outline::row_height}]

set root [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $sram_pins] \
              -location [list $x $y] -buffer_name sram_clock_root -net_name sram_clock_root]
utl::info FLW 941 [format "SRAM clock root %s at (%.1f %.1f) drives %d pins." \
                       [get_full_name $root] $x $y [llength $sram_pins]]
