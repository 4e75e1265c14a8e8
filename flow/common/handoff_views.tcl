# =============================================================================
# handoff_views.tcl
# Hand-off views of a signed-off layout, one per session
# =============================================================================

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "handoff_views.tcl: $name is not set"
    }
    return $::env($name)
}

set view [setting HANDOFF_VIEW]
set out  [setting HANDOFF_OUT]

# The signed-off layout, as DEF
foreach lef [setting HANDOFF_LEFS] {
    read_lef $lef
}
read_def [setting HANDOFF_DEF]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# The die as rectangles in microns, cut at the height of every corner and
# joined again where neighbouring slabs span the same width
proc die_rectangles {} {
    # Corners come as coordinate pairs or as point objects, by build
    set points {}
    foreach point [[$::block getDieAreaPolygon] getPoints] {
        if {[llength $point] == 2} {
            lappend points $point
        } else {
            lappend points [list [$point getX] [$point getY]]
        }
    }
    set count [llength $points]
    set heights [lsort -integer -unique [lmap point $points {lindex $point 1}]]

    set rectangles {}
    set open {}
    foreach low [lrange $heights 0 end-1] high [lrange $heights 1 end] {
        set middle [expr {($low + $high) / 2.0}]
        set crossings {}
        for {set index 0} {$index < $count} {incr index} {
            lassign [lindex $points $index] x0 y0
            lassign [lindex $points [expr {($index + 1) % $count}]] x1 y1
            if {$x0 == $x1 && $middle > min($y0, $y1) && $middle < max($y0, $y1)} {
                lappend crossings $x0
            }
        }
        set spans {}
        foreach {left right} [lsort -integer $crossings] {
            lappend spans [list $left $right]
        }
        if {$spans eq [lindex $open 0]} {
            lset open 2 $high
        } else {
            if {$open ne ""} {
                lappend rectangles $open
            }
            set open [list $spans $low $high]
        }
    }
    lappend rectangles $open

    set result {}
    foreach slab $rectangles {
        lassign $slab spans low high
        foreach span $spans {
            lassign $span left right
            lappend result [lmap value [list $left $low $right $high] {
                expr {double($value) / $::dbu}
            }]
        }
    }
    return $result
}

proc rect_line {box} {
    return "     RECT  [join [lmap value $box {format %.3f $value}] { }] ;"
}

# -----------------------------------------------------------------------------
# LEF abstract
# -----------------------------------------------------------------------------

# Every used layer is blocked over the die. On a notched die the blockage
# must keep to the outline, so each layer's box is replaced by the die's
# rectangles, and the OVERLAP layer carries the outline for the placer.
if {$view eq "lef"} {
    set draft $out.draft
    write_abstract_lef -bloat_occupied_layers $draft
    set channel [open $draft]
    set text [read $channel]
    close $channel
    file delete $draft

    set die [$block getDieArea]
    set bounding [format "%.3f %.3f %.3f %.3f" [expr {double([$die xMin]) / $dbu}] \
        [expr {double([$die yMin]) / $dbu}] [expr {double([$die xMax]) / $dbu}] \
        [expr {double([$die yMax]) / $dbu}]]
    if {![regexp -indices {\n  OBS\n(.*?)\n  END\n} $text whole body]} {
        error "handoff_views.tcl: no OBS section in the abstract"
    }
    set layers {}
    foreach line [split [string range $text {*}$body] \n] {
        if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
            lappend layers $layer
        } elseif {[regexp {^\s*RECT\s+(.*?)\s*;} $line -> values]} {
            set values [format "%.3f %.3f %.3f %.3f" {*}$values]
            if {$values ne $bounding} {
                error "handoff_views.tcl: blockage $values on [lindex $layers end] is not the die's box"
            }
        }
    }

    set rectangles [die_rectangles]
    set blockage [list "  OBS" "    LAYER OVERLAP ;"]
    foreach box $rectangles {
        lappend blockage [rect_line $box]
    }
    foreach layer $layers {
        lappend blockage "    LAYER $layer ;"
        foreach box $rectangles {
            lappend blockage [rect_line $box]
        }
    }
    lappend blockage "  END"
    set text [string replace $text [lindex $whole 0] [lindex $whole 1] \
        "\n[join $blockage \n]\n"]

    # Each supply net must have a pin on the level's grid layer
    set grid_layer [setting HANDOFF_SUPPLY_LAYER]
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        set name [$net getName]
        if {![regexp "\n  PIN $name\n(.*?)\n  END $name\n" $text -> pin]
            || ![regexp "LAYER $grid_layer ;" $pin]} {
            error "handoff_views.tcl: supply $name has no pin on $grid_layer"
        }
        puts "supply pin $name on $grid_layer"
    }
    puts "blockage on [llength $layers] layers and OVERLAP, [llength $rectangles] rectangles each"

    set channel [open $out w]
    puts -nonewline $channel $text
    close $channel
    exit
}

# -----------------------------------------------------------------------------
# Netlist with supply pins
# -----------------------------------------------------------------------------

if {$view eq "netlist"} {
    write_verilog -include_pwr_gnd $out
    exit
}

# -----------------------------------------------------------------------------
# Timing views: one corner, one mode
# -----------------------------------------------------------------------------

foreach library [setting HANDOFF_LIBS] {
    read_liberty $library
}
read_spef [setting HANDOFF_SPEF]

# Sign-off names the mode the same way, and reads the constraints on the
# built tree with its extracted wires, so that port budgets take their
# reference register from this layout.
set mode [setting HANDOFF_MODE]
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc [setting HANDOFF_SDC]
set_propagated_clock [all_clocks]

switch $view {
    sdc {
        write_sdc $out
    }
    model {
        set cell [setting HANDOFF_CELL]
        write_timing_model -library_name ${cell}_[setting HANDOFF_LIBRARY] -cell_name $cell $out
    }
    default {
        error "handoff_views.tcl: unknown view $view"
    }
}
