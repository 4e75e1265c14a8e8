# =============================================================================
# outline.tcl
# Outline, macro sites and row regions of the top
# =============================================================================
#
# Sourced by every floorplan hook, and run by tclsh from config.mk for the
# die and core polygons. All lengths are in microns.

namespace eval outline {}

# -----------------------------------------------------------------------------
# Grids
# -----------------------------------------------------------------------------

set outline::site_width  0.48
set outline::row_height  3.78

proc outline::down {value step} {
    return [expr {floor($value / $step + 1e-6) * $step}]
}

proc outline::up {value step} {
    return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc outline::fmt {value} {
    return [format %.3f $value]
}

# -----------------------------------------------------------------------------
# Macro sizes
# -----------------------------------------------------------------------------

proc outline::lef_size {file macro} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![regexp "MACRO\\s+$macro\\s.*?SIZE\\s+(\\S+)\\s+BY\\s+(\\S+)" $text -> width height]} {
        error "outline.tcl: no SIZE of $macro in $file"
    }
    return [list $width $height]
}

set outline::sram_master      RM_IHPSG13_2P_512x32_c2_bm_bist
set outline::partition_master link_partition

lassign [outline::lef_size $::env(SRAM_LEF) $outline::sram_master] \
    outline::sram_width outline::sram_height
lassign [outline::lef_size $::env(PARTITION_LEF) $outline::partition_master] \
    outline::partition_width outline::partition_height

# -----------------------------------------------------------------------------
# Upper arm
# -----------------------------------------------------------------------------

# Four SRAM rows from the top edge down: row 1 (R0) and row 2 (MX) face their
# pins into bank channel A, rows 2 and 3 stand back to back, and row 3 (R0)
# and row 4 (MX) face into bank channel B. A bank channel keeps 20 um clear in
# front of each row's 370 pins, and its rows between hold the banks'
# registers and the write words' multiplexers. Channel B also carries the
# write words of its banks past the mouths of the vertical channels, which
# overflowed the global route at 110 um, so it is 30 um taller than A.
set outline::edge_margin     10.0
set outline::bank_channel   110.0
set outline::bank_channel_b 140.0
set outline::back_gap        20.0

set outline::arm_height [expr {4 * $outline::sram_height + $outline::bank_channel
                               + $outline::bank_channel_b + $outline::back_gap
                               + 2 * $outline::edge_margin}]

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# The arm is 0.45 of the height, and the bounding box is 2.4 times as wide as
# it is tall. The partition row must fit that width.
set outline::part_margin 30.0
set outline::part_gap    40.0

set outline::height [outline::up [expr {$outline::arm_height / 0.45}] $outline::row_height]
set outline::width  [outline::up [expr {2.4 * $outline::height}] $outline::site_width]

set outline::partition_row [expr {4 * $outline::partition_width + 2 * $outline::part_margin}]
if {$outline::partition_row > $outline::width} {
    error "outline.tcl: four partitions of $outline::partition_width um do not fit the width of $outline::width um"
}

set outline::notch_x [outline::down [expr {0.6 * $outline::width}] $outline::site_width]
set outline::notch_y [outline::down [expr {$outline::height - $outline::arm_height}] \
                          $outline::row_height]

proc outline::polygon {inset_x inset_y} {
    variable width
    variable height
    variable notch_x
    variable notch_y
    set x0 $inset_x
    set y0 $inset_y
    set x1 [expr {$width - $inset_x}]
    set x2 [expr {$notch_x - $inset_x}]
    set y1 [expr {$notch_y - $inset_y}]
    set y2 [expr {$height - $inset_y}]
    set points {}
    foreach value [list $x0 $y0 $x1 $y0 $x1 $y1 $x2 $y1 $x2 $y2 $x0 $y2] {
        lappend points [fmt $value]
    }
    return $points
}

# Core inset on the site and row grid, so that every row lies on one grid
set outline::core_inset_x [outline::up $outline::edge_margin $outline::site_width]
set outline::core_inset_y [outline::up $outline::edge_margin $outline::row_height]

# -----------------------------------------------------------------------------
# SRAM sites
# -----------------------------------------------------------------------------

# Columns from the left edge, with three vertical channels between them and a
# fourth strip of the same width at the notch edge for the pixel input logic
set outline::arm_left_margin 20.16

set outline::column_channel [outline::down [expr {($outline::notch_x - $outline::arm_left_margin
                                                    - 4 * $outline::sram_width) / 4.0}] \
                                 $outline::site_width]
if {$outline::column_channel < 60.0} {
    error "outline.tcl: vertical channels of $outline::column_channel um are too narrow"
}

proc outline::column_x {column} {
    variable arm_left_margin
    variable sram_width
    variable column_channel
    variable site_width
    return [down [expr {$arm_left_margin + $column * ($sram_width + $column_channel)}] $site_width]
}

# Lower edge and orientation of each SRAM row, row 1 at the top
set outline::sram_row_y(1) [expr {$outline::height - $outline::edge_margin - $outline::sram_height}]
set outline::sram_row_y(2) [expr {$outline::sram_row_y(1) - $outline::bank_channel - $outline::sram_height}]
set outline::sram_row_y(3) [expr {$outline::sram_row_y(2) - $outline::back_gap - $outline::sram_height}]
set outline::sram_row_y(4) [expr {$outline::sram_row_y(3) - $outline::bank_channel_b - $outline::sram_height}]
array set outline::sram_row_orient {1 R0 2 MX 3 R0 4 MX}

# Each row's pin edge moves into its own row, to 1 um inside a gcell of the
# global router (15 Metal2 pitches from the die's origin). A gcell cut deep
# by the pin edge loses most of its tracks in front of the 370 pins, and the
# channels then overflowed at the SRAMs' corners. The channels only grow by
# this. The back-to-back gap, which has no pins, and the margins shrink by
# less than a gcell.
set outline::gcell      [expr {15 * 0.48}]
set outline::pin_inside 1.0

foreach row {1 2 3 4} {
    set y $outline::sram_row_y($row)
    if {$outline::sram_row_orient($row) eq "R0"} {
        set edge [expr {ceil(($y + $outline::pin_inside) / $outline::gcell - 1e-6) * $outline::gcell
                        - $outline::pin_inside}]
        set outline::sram_row_y($row) $edge
    } else {
        set edge [expr {floor(($y + $outline::sram_height - $outline::pin_inside) / $outline::gcell + 1e-6)
                        * $outline::gcell + $outline::pin_inside}]
        set outline::sram_row_y($row) [expr {$edge - $outline::sram_height}]
    }
}
if {$outline::sram_row_y(1) + $outline::sram_height > $outline::height - $outline::edge_margin / 2
    || $outline::sram_row_y(4) < $outline::notch_y + $outline::edge_margin / 2
    || $outline::sram_row_y(2) - $outline::sram_row_y(3) - $outline::sram_height < $outline::back_gap / 4} {
    error "outline.tcl: the SRAM rows no longer fit the arm once their pin edges are aligned"
}

# Bank n sits in row n / 4 + 1 and column n mod 4:
#
#   row 1 (R0)    0    1    2    3      bank channel A
#   row 2 (MX)    4    5    6    7
#   row 3 (R0)    8    9   10   11      bank channel B
#   row 4 (MX)   12   13   14   15
#
# Each row holds one group of four banks that the memory BIST runs together,
# so that its current is spread across the arm. Column c holds banks c, c + 4,
# c + 8 and c + 12. Link g reads bank (i + g) mod 16 at step i, so with
# i = 4p + s the crossbar splits into a rotation by p among each column's four
# read buses, at the foot of its vertical channel, and a shift by s across
# the columns.
proc outline::bank_site {bank} {
    return [list [expr {$bank / 4 + 1}] [expr {$bank % 4}]]
}

# The bank number is the first index in an SRAM's hierarchical name
proc outline::bank_number {inst_name} {
    set name [string map {\\ ""} $inst_name]
    if {![regexp {[\[_](\d+)[\]._/]} $name -> bank]} {
        error "outline.tcl: no bank number in $inst_name"
    }
    return [scan $bank %d]
}

# -----------------------------------------------------------------------------
# Partition sites
# -----------------------------------------------------------------------------

set outline::part_gap [expr {min($outline::part_gap,
                                 ($outline::width - 2 * $outline::part_margin
                                  - 4 * $outline::partition_width) / 3.0)}]
set outline::part_gap [outline::down $outline::part_gap $outline::site_width]

# The partitions sit on the site and row grid, so that their own routing
# tracks, and with them their edge pins, line up with the top's.
proc outline::partition_x {index} {
    variable part_margin
    variable partition_width
    variable part_gap
    variable site_width
    return [up [expr {$part_margin + $index * ($partition_width + $part_gap)}] $site_width]
}
set outline::partition_y [outline::up $outline::part_margin $outline::row_height]

if {[outline::partition_x 2] + $outline::partition_width / 2 <= $outline::notch_x} {
    error "outline.tcl: partition 2 does not lie past the notch corner"
}

# -----------------------------------------------------------------------------
# Row regions
# -----------------------------------------------------------------------------

# Cells keep 20 um from the SRAMs' pin edge for the escape of their 370 pins,
# and from their sides, where the bank channels' wires turn into the vertical
# channels (at 10 um those corners overflowed the global route by a track),
# and 10 um from the partitions.
set outline::sram_pin_halo   20.0
set outline::sram_side_halo  20.0
set outline::partition_halo  10.0

# The top's strip above the partitions is as tall as the logic needs. Its
# height is the standard-cell area, grown by 35% for the scan swap and timing
# repair, spread at the placement density over the strip's width.
set outline::logic_growth 1.35
set outline::strip_min    60.0

proc outline::strip_height {cell_area density} {
    variable width
    variable edge_margin
    variable logic_growth
    variable strip_min
    variable row_height
    set strip_width [expr {$width - 2 * $edge_margin}]
    set height [expr {$cell_area * $logic_growth / $density / $strip_width}]
    return [up [expr {max($height, $strip_min)}] $row_height]
}

# Each region is {name x0 y0 x1 y1}, and rows cover their union. The columns
# under the vertical channels and the pixel strip run from the top of the
# arm down to the strip, so that the read buses and the crossbar's first
# stage have rows all the way down.
proc outline::row_regions {strip_height} {
    variable width
    variable row_height
    variable notch_x
    variable notch_y
    variable edge_margin
    variable partition_height
    variable partition_y
    variable partition_halo
    variable sram_row_y
    variable sram_height
    variable sram_width
    variable sram_pin_halo
    variable sram_side_halo
    variable column_channel

    set regions {}

    # Four rows under the partitions for the buffers of the link ports, each
    # of which lies between its port and the partition pin straight above
    set band_bottom [up $edge_margin $row_height]
    lappend regions [list port_band $edge_margin $band_bottom [expr {$width - $edge_margin}] \
                         [expr {$band_bottom + 4 * $row_height}]]

    # Top strip above the partitions, full width
    set strip_bottom [expr {$partition_y + $partition_height + $partition_halo}]
    set strip_top [expr {min($strip_bottom + $strip_height, $notch_y - $edge_margin)}]
    lappend regions [list strip $edge_margin $strip_bottom [expr {$width - $edge_margin}] $strip_top]

    # Bank channels, across the arm
    set arm_right [expr {$notch_x - $edge_margin}]
    lappend regions [list bank_channel_a $edge_margin \
                         [expr {$sram_row_y(2) + $sram_height + $sram_pin_halo}] \
                         $arm_right [expr {$sram_row_y(1) - $sram_pin_halo}]]
    lappend regions [list bank_channel_b $edge_margin \
                         [expr {$sram_row_y(4) + $sram_height + $sram_pin_halo}] \
                         $arm_right [expr {$sram_row_y(3) - $sram_pin_halo}]]

    # Vertical channels between the columns, and the pixel strip at the notch
    set top [expr {$sram_row_y(1) + $sram_height}]
    for {set column 0} {$column < 4} {incr column} {
        set x0 [expr {[column_x $column] + $sram_width + $sram_side_halo}]
        if {$column < 3} {
            set x1 [expr {[column_x [expr {$column + 1}]] - $sram_side_halo}]
            set name vertical_channel_$column
        } else {
            set x1 $arm_right
            set name pixel_strip
        }
        lappend regions [list $name $x0 $strip_top $x1 $top]
    }
    return $regions
}

# Rectangles over the vertical channels between the SRAMs, which keep global
# placement from filling them, so that the channels' mouths stay free for
# the read buses
proc outline::soft_blockages {} {
    variable sram_row_y
    variable sram_height
    variable sram_width
    variable sram_side_halo
    set boxes {}
    for {set column 0} {$column < 3} {incr column} {
        lappend boxes [list [expr {[column_x $column] + $sram_width + $sram_side_halo}] $sram_row_y(4) \
                           [expr {[column_x [expr {$column + 1}]] - $sram_side_halo}] \
                           [expr {$sram_row_y(1) + $sram_height}]]
    }
    return $boxes
}

# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------

if {[info exists ::argv0] && [file tail $::argv0] eq "outline.tcl"} {
    switch [lindex $::argv 0] {
        die  { puts [outline::polygon 0 0] }
        core { puts [outline::polygon $outline::core_inset_x $outline::core_inset_y] }
        default {
            foreach name {width height notch_x notch_y arm_height column_channel part_gap
                          sram_width sram_height partition_width partition_height} {
                puts [format "%-18s %10.3f" $name [set outline::$name]]
            }
            foreach region [outline::row_regions $outline::strip_min] {
                puts [format "%-18s %10.3f %10.3f %10.3f %10.3f" {*}$region]
            }
        }
    }
}
