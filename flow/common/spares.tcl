# =============================================================================
# spares.tcl
# Spare-cell groups placed fixed ahead of the clock tree
# =============================================================================

read_db $::env(SPARE_DB)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set prefix    $::env(SPARE_PREFIX)
set pitch     [expr {round($::env(SPARE_PITCH) * $dbu)}]
set reach     [expr {round($::env(SPARE_REACH) * $dbu)}]
set share     $::env(SPARE_SHARE)
set tie_loads $::env(SPARE_TIE_FANOUT)

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc master {name} {
    set found [$::db findMaster $name]
    if {$found eq "NULL"} {
        utl::error FLW 980 "Spares: no cell $name in the libraries."
    }
    return $found
}

proc area {master} {
    return [expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}]
}

# -----------------------------------------------------------------------------
# Placed logic
# -----------------------------------------------------------------------------

# Cells that carry logic, at their centres. Fill, tap and antenna cells and
# the macros are left out.
set logic {}
set logic_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set inst_master [$inst getMaster]
    if {[string match ${prefix}* [$inst getName]]} {
        utl::error FLW 981 "Spares: the database already holds [$inst getName]."
    }
    if {[$inst_master isBlock]} {
        if {[info exists ::env(SPARE_SRAM_MASTER)] && [$inst_master getName] eq $::env(SPARE_SRAM_MASTER)} {
            lappend macros [$inst getBBox]
        }
        continue
    }
    if {[$inst_master getType] ne "CORE" || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    lappend logic [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set logic_area [expr {$logic_area + [area $inst_master]}]
}
if {[llength $logic] == 0} {
    utl::error FLW 982 "Spares: no placed logic cells."
}

# -----------------------------------------------------------------------------
# Group contents
# -----------------------------------------------------------------------------

# Every group holds the same cells. Groups within SPARE_SRAM_DISTANCE of an
# SRAM's pin edge get extra delay cells, since hold fixes at the SRAM inputs
# are the likeliest late change there.
set group_cells {}
foreach {name count} $::env(SPARE_CELLS) {
    lappend group_cells [master $name] $count
}
set sram_cells {}
if {[info exists ::env(SPARE_SRAM_CELLS)]} {
    foreach {name count} $::env(SPARE_SRAM_CELLS) {
        lappend sram_cells [master $name] $count
    }
}
set sram_distance [expr {round([expr {[info exists ::env(SPARE_SRAM_DISTANCE)] ? $::env(SPARE_SRAM_DISTANCE) : 0}] * $dbu)}]
set tie_low  [master $::env(SPARE_TIE_LOW)]
set tie_high [master $::env(SPARE_TIE_HIGH)]

proc group_area {cells} {
    set total 0.0
    foreach {cell count} $cells {
        set total [expr {$total + $count * [area $cell]}]
    }
    return $total
}

# -----------------------------------------------------------------------------
# Group sites
# -----------------------------------------------------------------------------

# Every row and every placed logic cell must lie within reach of a group,
# since the tree and repair place their cells later wherever rows are free:
# the core clock's trunk runs through rows of the lower band that held no
# logic at placement. Rows and logic are binned to squares of 20 um, and a
# bin counts as covered when its centre lies within the reach less the
# bin's own half size and SPARE_MOVE_ALLOWANCE (default 20 um) for the
# legalizer's moves. Candidate sites
# are the emptiest bins of squares of the pitch, so that a group lands in
# free sites without moving the logic, and sites are chosen greedily, each
# covering the most bins still open.
set core [$block getCoreArea]
set x0 [$core xMin]
set y0 [$core yMin]
set bin [expr {round(20 * $dbu)}]

proc bin_of {x y} {
    return [list [expr {$::x0 + ($x - $::x0) / $::bin * $::bin + $::bin / 2}] \
                 [expr {$::y0 + ($y - $::y0) / $::bin * $::bin + $::bin / 2}]]
}

proc square_of {x y} {
    return [list [expr {($x - $::x0) / $::pitch}] [expr {($y - $::y0) / $::pitch}]]
}

# Free row area of every bin
set free [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    for {set x [expr {$x0 + ([$box xMin] - $x0) / $bin * $bin}]} {$x < [$box xMax]} {incr x $bin} {
        set overlap [expr {min($x + $bin, [$box xMax]) - max($x, [$box xMin])}]
        dict incr free [bin_of $x [$box yMin]] [expr {$overlap * ([$box yMax] - [$box yMin]) / 1000}]
    }
}
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set key [bin_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[dict exists $free $key]} {
        dict incr free $key [expr {-[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / 1000}]
    }
}

set squares [dict create]
set bins [dict create]
foreach point $logic {
    lassign $point x y
    dict lappend squares [square_of $x $y] $point
    dict set bins [bin_of $x $y] 1
}
foreach key [dict keys $free] {
    dict set bins $key 1
    if {![dict exists $squares [square_of {*}$key]]} {
        dict set squares [square_of {*}$key] {}
    }
}
set bins [dict keys $bins]
set move_allowance [expr {round(([info exists ::env(SPARE_MOVE_ALLOWANCE)] ? $::env(SPARE_MOVE_ALLOWANCE) : 20) * $dbu)}]
set cover_reach [expr {$reach - $bin - $move_allowance}]

proc nearest {points x y} {
    set best ""
    set best_distance 0
    foreach point $points {
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $point
            set best_distance $distance
        }
    }
    return $best
}

set candidates {}
dict for {key points} $squares {
    lassign $key column row
    set best ""
    set best_free 0
    for {set x [expr {$x0 + $column * $pitch + $bin / 2}]} {$x < $x0 + ($column + 1) * $pitch} {incr x $bin} {
        for {set y [expr {$y0 + $row * $pitch + $bin / 2}]} {$y < $y0 + ($row + 1) * $pitch} {incr y $bin} {
            if {[dict exists $free [list $x $y]] && [dict get $free [list $x $y]] > $best_free} {
                set best [list $x $y]
                set best_free [dict get $free [list $x $y]]
            }
        }
    }
    if {$best eq "" && [llength $points] > 0} {
        set best [nearest $points [expr {$x0 + $column * $pitch + $pitch / 2}] \
                      [expr {$y0 + $row * $pitch + $pitch / 2}]]
    }
    if {$best ne ""} {
        lappend candidates $best
    }
}

# Bins that each candidate covers
set covers {}
foreach candidate $candidates {
    lassign $candidate x y
    set covered {}
    set index 0
    foreach point $bins {
        if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <= $cover_reach} {
            lappend covered $index
        }
        incr index
    }
    lappend covers $covered
}

set open [dict create]
for {set index 0} {$index < [llength $bins]} {incr index} {
    dict set open $index 1
}
set sites {}
while {[dict size $open] > 0} {
    set best -1
    set best_count 0
    set index 0
    foreach covered $covers {
        set count 0
        foreach point $covered {
            if {[dict exists $open $point]} {
                incr count
            }
        }
        if {$count > $best_count} {
            set best $index
            set best_count $count
        }
        incr index
    }

    # A bin that no candidate reaches gets a site of its own
    if {$best < 0} {
        set site [lindex $bins [lindex [dict keys $open] 0]]
        lappend candidates $site
        set covered {}
        set index 0
        foreach other $bins {
            if {abs([lindex $other 0] - [lindex $site 0]) + abs([lindex $other 1] - [lindex $site 1]) <= $cover_reach} {
                lappend covered $index
            }
            incr index
        }
        lappend covers $covered
        set best [expr {[llength $candidates] - 1}]
    }
    lappend sites [lindex $candidates $best]
    foreach point [lindex $covers $best] {
        dict unset open $point
    }
    lset covers $best {}
}

# More groups, at the squares with the most logic, until the spare area
# reaches its share of the logic
set sorted [lsort -decreasing -integer -index 1 [lmap {key points} $squares {list $key [llength $points]}]]
set base_area [group_area $group_cells]
set index 0
while {[llength $sites] * $base_area < $share / 100.0 * $logic_area} {
    set key [lindex $sorted [expr {$index % [llength $sorted]}] 0]
    set points [dict get $squares $key]
    lappend sites [lindex $points [expr {[llength $points] / 2}]]
    incr index
}

# -----------------------------------------------------------------------------
# Cells and ties
# -----------------------------------------------------------------------------

proc near_sram {x y} {
    foreach box $::macros {
        set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
        set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
        if {$dx + $dy <= $::sram_distance} {
            return 1
        }
    }
    return 0
}

# Active-low inputs are tied high, all others low, so that every spare
# flop holds its reset off, its scan enable low and its clock stopped.
proc tie_level {mterm} {
    return [expr {[string match *_B [$mterm getName]] || [string match *_N [$mterm getName]] ? "high" : "low"}]
}

# A tie cell drives at most SPARE_TIE_FANOUT inputs, and a new one is made
# in the group when the last is full
proc tie_net {group level} {
    global ties
    set key $group/$level
    if {![info exists ties($key)] || [lindex $ties($key) 1] >= $::tie_loads} {
        set count [expr {[info exists ties(count/$key)] ? $ties(count/$key) : 0}]
        set ties(count/$key) [expr {$count + 1}]
        set tie_master [expr {$level eq "high" ? $::tie_high : $::tie_low}]
        set name [format "%s%s_tie%s_%d" $::prefix $group $level $count]
        set inst [odb::dbInst_create $::block $tie_master $name]
        set net [odb::dbNet_create $::block ${name}_net]
        foreach mterm [$tie_master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
                odb::dbITerm_connect [$inst findITerm [$mterm getName]] $net
            }
        }
        lappend ::group_insts($group) $inst
        set ties($key) [list $net 0]
    }
    lassign $ties($key) net loads
    set ties($key) [list $net [expr {$loads + 1}]]
    return $net
}

set groups {}
set spare_area 0.0
set counter 0
foreach site $sites {
    lassign $site x y
    set group [format "g%03d" $counter]
    incr counter
    set cells $group_cells
    if {$sram_distance > 0 && [near_sram $x $y]} {
        lappend cells {*}$sram_cells
    }
    set group_insts($group) {}
    foreach {cell count} $cells {
        set short [string map {sg13g2_ ""} [$cell getName]]
        for {set index 0} {$index < $count} {incr index} {
            set name [format "%s%s_%s_%d" $prefix $group $short $index]
            while {[$block findInst $name] ne "NULL"} {
                incr index
                set name [format "%s%s_%s_%d" $prefix $group $short $index]
            }
            set inst [odb::dbInst_create $block $cell $name]
            lappend group_insts($group) $inst
            foreach mterm [$cell getMTerms] {
                if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
                    continue
                }
                odb::dbITerm_connect [$inst findITerm [$mterm getName]] [tie_net $group [tie_level $mterm]]
            }
        }
    }
    foreach inst $group_insts($group) {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set spare_area [expr {$spare_area + [area [$inst getMaster]]}]
    }
    lappend groups $group
}

# -----------------------------------------------------------------------------
# Legalization
# -----------------------------------------------------------------------------

# Every other cell is locked, so that only the spares move, into free sites
# beside their group's site. In a dense level the neighbours may move too
# (SPARE_MOVE_NEIGHBOURS): with the logic locked, the partition's groups
# spread over 120 um, and their tie nets crowded Metal3.
set locked {}
if {!$::env(SPARE_MOVE_NEIGHBOURS)} {
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![string match ${prefix}* [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach group $groups {
    foreach inst $group_insts($group) {
        $inst setPlacementStatus FIRM
        if {[[$inst getMaster] findMTerm CLK] eq "NULL"} {
            $inst setDoNotTouch 1
        }
    }
}
foreach net [$block getNets] {
    if {[string match ${prefix}* [$net getName]]} {
        $net setDoNotTouch 1
    }
}
global_connect
check_placement -verbose

utl::info FLW 983 [format "Spares: %d groups, %.1f um2, %.2f%% of %.1f um2 of logic." \
    [llength $groups] $spare_area [expr {100.0 * $spare_area / $logic_area}] $logic_area]

write_db $::env(SPARE_OUT)
