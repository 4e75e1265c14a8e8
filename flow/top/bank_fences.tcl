# =============================================================================
# bank_fences.tcl
# Fences for the banks' registers and the BIST controller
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

# -----------------------------------------------------------------------------
# BIST controller
# -----------------------------------------------------------------------------

# The controller's 512 signature registers each take one bank's signature and
# feed the compare and the register read multiplexer under the arm. Left to
# itself, the placer can spread them along bank channel B, next to the banks,
# and their outputs then crowd the middle vertical channel beside row 4,
# which overflowed the global route. The fence holds them in the left half
# of that channel's rows under the arm, deep enough for half of it to stay
# free, and the gates that read them take the right half beside them: their
# 512 wires then cross the fence's long side on the horizontal layers, where
# across its short lower side they took every vertical track. It starts 150
# um below the arm, which leaves the channel's mouth to the read data and
# the signatures and the rows below it to the crossbar's cells that meet the
# read buses there.
set column_1 {}
set column_2 {}
foreach sram [$block getInsts] {
    if {[[$sram getMaster] getName] ne $outline::sram_master} {
        continue
    }
    lassign [outline::bank_site [outline::bank_number [$sram getName]]] row column
    if {$row == 4 && $column == 1} {
        set column_1 [$sram getBBox]
    } elseif {$row == 4 && $column == 2} {
        set column_2 [$sram getBBox]
    }
}
if {$column_1 eq {} || $column_2 eq {}} {
    utl::error FLW 933 "BIST fence: the SRAMs of banks 13 and 14 were not found."
}

set bist_cells {}
set bist_area 0.0
foreach inst [$block getInsts] {
    if {[string match "u_mbist.*" [$inst getName]]} {
        set master [$inst getMaster]
        lappend bist_cells $inst
        set bist_area [expr {$bist_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
if {[llength $bist_cells] == 0} {
    utl::error FLW 934 "BIST fence: no cells of u_mbist.* found."
}

# The channel's rows under the arm
set arm_bottom [$column_1 yMin]
set x0 {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= [$column_1 xMax] && [$box xMax] <= [$column_2 xMin] && [$box yMax] <= $arm_bottom} {
        if {$x0 eq {}} {
            lassign [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] x0 x1 rows_bottom rows_top
        }
        set rows_top [expr {max($rows_top, [$box yMax])}]
    }
}
if {$x0 eq {}} {
    utl::error FLW 935 "BIST fence: no rows between banks 13 and 14 under the arm."
}

set x1      [expr {$x0 + (($x1 - $x0) / 2 / round($outline::site_width * $dbu)) * round($outline::site_width * $dbu)}]
set row_dbu [expr {round($outline::row_height * $dbu)}]
set y1      [expr {$rows_top - int(ceil(150.0 / $outline::row_height)) * $row_dbu}]
set y0      [expr {$y1 - int(ceil(2.0 * $bist_area / (($x1 - $x0) / double($dbu)) / $outline::row_height)) * $row_dbu}]

set region [odb::dbRegion_create $block bist]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $x0 $y0 $x1 $y1
set group [odb::dbGroup_create $region bist]
foreach inst $bist_cells {
    $group addInst $inst
}
utl::info FLW 936 [format "BIST fence (%.2f %.2f) (%.2f %.2f): %d cells, %.0f um2" \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
    [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [llength $bist_cells] $bist_area]
