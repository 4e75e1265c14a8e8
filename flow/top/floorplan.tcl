# =============================================================================
# floorplan.tcl
# Rows, macro placement and blockages of the top
# =============================================================================

source [file join [file dirname [info script]] outline.tcl]

# The flow sources hooks inside a procedure
global block tech dbu site regions

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set site  [[lindex [$block getRows] 0] getSite]

proc to_dbu {microns} {
    return [expr {round($microns * $::dbu)}]
}

# -----------------------------------------------------------------------------
# Rows
# -----------------------------------------------------------------------------

# Rows are rebuilt over the logic regions only, on the grid of the first row.
set row_origin_y [[lindex [$block getRows] 0] getOrigin]
set row_origin_y [expr {[lindex $row_origin_y 1] / double($dbu)}]
foreach row [$block getRows] {
    odb::dbRow_destroy $row
}

# Standard-cell area of the netlist, which sizes the strip
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
set strip_height [outline::strip_height $cell_area $::env(PLACE_DENSITY)]
set regions [outline::row_regions $strip_height]
puts [format "Top cell area %.0f um2, strip %.2f um tall" $cell_area $strip_height]

proc row_intervals {y0 y1} {
    set spans {}
    foreach region $::regions {
        lassign $region name x0 ry0 x1 ry1
        if {$ry0 <= $y0 + 1e-6 && $y1 <= $ry1 + 1e-6} {
            lappend spans [list [outline::up $x0 $outline::site_width] \
                               [outline::down $x1 $outline::site_width]]
        }
    }
    set merged {}
    foreach span [lsort -real -index 0 $spans] {
        lassign $span x0 x1
        if {[llength $merged] && $x0 <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max([lindex $merged end 1], $x1)}]
        } else {
            lappend merged [list $x0 $x1]
        }
    }
    return $merged
}

set row_count 0
set row_index 0
for {set y $row_origin_y} {$y + $outline::row_height <= $outline::height} \
    {set y [expr {$y + $outline::row_height}]} {
    set orient [expr {$row_index % 2 ? "MX" : "R0"}]
    foreach span [row_intervals $y [expr {$y + $outline::row_height}]] {
        lassign $span x0 x1
        set sites [expr {int(round(($x1 - $x0) / $outline::site_width))}]
        if {$sites < 10} {
            continue
        }
        odb::dbRow_create $block ROW_$row_count $site [to_dbu $x0] [to_dbu $y] $orient \
            HORIZONTAL $sites [$site getWidth]
        incr row_count
    }
    incr row_index
}
puts "Top rows: $row_count"

# -----------------------------------------------------------------------------
# SRAMs
# -----------------------------------------------------------------------------

proc instances_of {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}

proc place_fixed {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [to_dbu $x] [to_dbu $y]
    # setLocation places the origin, so the box is moved onto the site after mirroring
    set box [$inst getBBox]
    $inst setLocation [expr {2 * [to_dbu $x] - [$box xMin]}] [expr {2 * [to_dbu $y] - [$box yMin]}]
    $inst setPlacementStatus FIRM
}

set srams [instances_of $outline::sram_master]
set banks {}
foreach inst $srams {
    dict set banks [outline::bank_number [$inst getName]] $inst
}
set expected {}
for {set bank 0} {$bank < 16} {incr bank} {
    lappend expected $bank
}
if {[llength $srams] != 16 || [lsort -integer [dict keys $banks]] ne $expected} {
    error "floorplan.tcl: expected SRAMs of banks 0 to 15, found [llength $srams] ([dict keys $banks])"
}

dict for {bank inst} $banks {
    lassign [outline::bank_site $bank] row column
    set x [outline::column_x $column]
    set y $outline::sram_row_y($row)
    place_fixed $inst $x $y $outline::sram_row_orient($row)
    puts [format "Bank %2d  row %d  column %d  %-2s  (%9.3f %9.3f)  %s" \
              $bank $row $column $outline::sram_row_orient($row) $x $y [$inst getName]]
}

# -----------------------------------------------------------------------------
# Partitions
# -----------------------------------------------------------------------------

set partitions [instances_of $outline::partition_master]
if {[llength $partitions] != 4} {
    error "floorplan.tcl: expected four partitions, found [llength $partitions]"
}
foreach inst $partitions {
    if {![regexp {u_part(\d)$} [$inst getName] -> index]} {
        error "floorplan.tcl: unexpected partition name [$inst getName]"
    }
    set x [outline::partition_x $index]
    place_fixed $inst $x $outline::partition_y R0
    puts [format "Partition %d  (%9.3f %9.3f)  %s" $index $x $outline::partition_y [$inst getName]]
}

# -----------------------------------------------------------------------------
# Blockages
# -----------------------------------------------------------------------------

foreach box [outline::soft_blockages] {
    lassign $box x0 y0 x1 y1
    set blockage [odb::dbBlockage_create $block [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]]
    $blockage setSoft
}

# The die is an L, but the global router's grid spans its bounding box, so
# the notch is closed to every signal layer. The layout tool's own notch
# obstructions start on the inner edge, where the pixel pins end, and its
# router counts each of those pins as a short. On the signal layers they are
# replaced by obstructions 0.5 um off the edge, a gap in which no wire fits.
set notch_x [to_dbu $outline::notch_x]
set notch_y [to_dbu $outline::notch_y]
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set replaced 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] in $signal_layers
        && [$box xMin] == $notch_x && [$box yMin] >= $notch_y} {
        odb::dbObstruction_destroy $obstruction
        incr replaced
    }
}
foreach layer $signal_layers {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
        [to_dbu [expr {$outline::notch_x + 0.5}]] $notch_y \
        [to_dbu $outline::width] [to_dbu $outline::height]
}
puts "Notch obstructions on the notch edge replaced: $replaced"
