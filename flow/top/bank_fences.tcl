# =============================================================================
# bank_fences.tcl
# Fences for each bank's registers in front of its SRAM
# =============================================================================
#
# Run after the scan swap, which builds the flip-flops anew.

source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The cells of each bank's own module (output register, BIST signature,
# enables and the tie cells of its SRAM's fixed pins) stay in the five rows
# in front of its SRAM's pins. The read data has only about 0.25 ns for wire
# to its register, and without the fence the placer pulls the register
# toward the crossbar. The global placer keeps all other cells out of a
# fence, so the middle of the channel stays open for the rest of the
# channel's logic.
set fence_depth [expr {round(5 * $outline::row_height * $dbu)}]
set pin_halo    [expr {round($outline::sram_pin_halo * $dbu)}]

set fences 0
foreach sram [$block getInsts] {
    if {[[$sram getMaster] getName] ne $outline::sram_master} {
        continue
    }
    set bank [outline::bank_number [$sram getName]]
    set box [$sram getBBox]
    if {[$sram getOrient] eq "R0"} {
        set y1 [expr {[$box yMin] - $pin_halo}]
        set y0 [expr {$y1 - $fence_depth}]
    } else {
        set y0 [expr {[$box yMax] + $pin_halo}]
        set y1 [expr {$y0 + $fence_depth}]
    }
    set region [odb::dbRegion_create $block bank_$bank]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [$box xMin] $y0 [$box xMax] $y1
    set group [odb::dbGroup_create $region bank_$bank]

    # The bank's module is the SRAM's name less its wrapper and macro levels
    set sram_name [string map {\\ ""} [$sram getName]]
    set prefix "[join [lrange [split $sram_name .] 0 end-2] .]."
    set members 0
    foreach inst [$block getInsts] {
        if {$inst ne $sram && [string first $prefix [string map {\\ ""} [$inst getName]]] == 0} {
            $group addInst $inst
            incr members
        }
    }
    if {$members == 0} {
        utl::error FLW 930 "Bank fences: no cells of $prefix* found."
    }
    utl::info FLW 931 [format "Bank %2d fence (%.2f %.2f) (%.2f %.2f): %d cells of %s*" $bank \
        [expr {[$box xMin] / double($dbu)}] [expr {$y0 / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {$y1 / double($dbu)}] $members $prefix]
    incr fences
}
if {$fences != 16} {
    utl::error FLW 932 "Bank fences: $fences SRAMs found, 16 expected."
}
