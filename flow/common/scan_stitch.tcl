# =============================================================================
# scan_stitch.tcl
# Scan chains stitched by placed location
# =============================================================================

source $::env(FLOW_COMMON)/scan_cells.tcl

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# First placement
# -----------------------------------------------------------------------------

# With every pin fixed at the floorplan the flow skips this placement, and
# the chains need one, so it is made here.
set placed 1
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        set placed 0
        break
    }
}
if {!$placed} {
    global_placement -density [place_density_with_lb_addon] \
        -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
        -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# -----------------------------------------------------------------------------
# Flip-flops in snake order
# -----------------------------------------------------------------------------

set scan_masters [dict values $::scan_cell_map]
set band [expr {$::env(SCAN_BAND_ROWS) * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set top  [[$block getCoreArea] yMax]

# Bands run across the partition from the top edge, where the scan ports are,
# and alternate in direction.
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set row [expr {($top - $y) / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend flops [list $row $key $inst]
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]

# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------

set chain_count $::env(SCAN_CHAINS)
set flop_count  [llength $flops]
if {$flop_count > $chain_count * $::env(SCAN_MAX_LENGTH)} {
    utl::error FLW 910 "Scan: $flop_count flip-flops do not fit $chain_count chains of $::env(SCAN_MAX_LENGTH)."
}

# A chain never ends on the first stage of a synchronizer, whose output
# would otherwise reach scan_out straight from an asynchronous input. The
# synchronizer and reset synchronizer wrappers name their flops stage[n], as
# the floorplan check reads them; matching the synchronizer wrapper alone let
# a top chain end on the ring reset synchronizer's first stage.
proc synchronizer_first_stage {inst} {
    set net [[$inst findITerm D] getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
        return 1
    }
    return [regexp {(^|[./])stage\[0\](\$.*)?$} [string map {\\ ""} [$inst getName]]]
}

proc output_net {inst} {
    set pin [$inst findITerm Q]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set block [$inst getBlock]
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $pin connect $net
    }
    return $net
}

set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count)}]
    set members {}
    foreach entry [lrange $flops $start [expr {$start + $length - 1}]] {
        lappend members [lindex $entry 2]
    }
    incr start $length

    if {[synchronizer_first_stage [lindex $members end]]} {
        for {set j [expr {$length - 2}]} {$j > 0} {incr j -1} {
            if {![synchronizer_first_stage [lindex $members $j]]} {
                break
            }
        }
        set moved [lindex $members $j]
        set members [concat [lreplace $members $j $j] [list $moved]]
    }

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $members {
        set shift_in [$inst findITerm SCD]
        if {[$shift_in getNet] ne "NULL"} {
            $shift_in disconnect
        }
        $shift_in connect $previous
        set previous [output_net $inst]
    }

    set port [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$port getNet]
    $port disconnect
    $port connect $previous
    remove_idle_tie $tie_net

    utl::info FLW 911 "Scan chain $chain: $length flip-flops, from [[lindex $members 0] getName] to [[lindex $members end] getName]."
}
