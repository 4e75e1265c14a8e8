# =============================================================================
# check_floorplan.tcl
# Floorplan, pin, layer and scan checks of a placed level
# =============================================================================

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

set ::failures 0

proc report {status check figure} {
    if {$status ne "PASS"} {
        set status FAIL
        incr ::failures
    }
    puts [format "%-4s  %-26s %s" $status $check $figure]
}

proc verdict {passed} {
    return [expr {$passed ? "PASS" : "FAIL"}]
}

proc finish {} {
    puts [format "%-4s  %-26s %d failed" [verdict [expr {$::failures == 0}]] total $::failures]
    exit [expr {$::failures == 0 ? 0 : 1}]
}

# Runs one check; a check that stops on an error fails with the error
proc check {name body} {
    if {[catch {uplevel 1 $body} message]} {
        report FAIL $name "could not run: [lindex [split $message \n] 0]"
    }
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        report FAIL read "$name is not set"
        finish
    }
    return $::env($name)
}

proc readable {name} {
    set path [setting $name]
    if {![file readable $path]} {
        report FAIL read "$name: cannot read $path"
        finish
    }
    return $path
}

# An input of one check only, whose absence fails that check
proc input_file {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    if {![file readable $::env($name)]} {
        error "cannot read $::env($name)"
    }
    return $::env($name)
}

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

set level [setting CHECK_LEVEL]
if {$level ni {partition top}} {
    report FAIL read "CHECK_LEVEL is $level, not partition or top"
    finish
}

# Signal layers, grid layers and chains of each level
array set top_signal_layer {partition Metal4 top Metal5}
array set grid_layers      {partition {Metal5} top {TopMetal1 TopMetal2}}
array set chain_count      {partition 4 top 8}
set chain_limit 1000

# Unused spare flops stay off the chains. A spare flop that a fix has put to
# use, judged without its scan pins, is an ordinary scan flop.
set spare_pattern spare_*
source [file join [file dirname [file normalize [info script]]] .. flow common spare_rule.tcl]

# Standard-cell utilization of the partition core at placement. The core is
# sized for the synthesized cells at their scan cells' size and rounded to
# the nearest whole row, and the flow then resizes some cells and swaps its own buffers
# for those of synthesis, so the synthesized cells alone must lie within
# 2 points of the target. Buffers added by placement and repair are reported
# beside them, since their number follows timing, not the floorplan.
set utilization_target    68.0
set utilization_tolerance 2.0

# Top outline
set aspect_target     2.4
set aspect_tolerance  0.05
set notch_width_part  0.40
set notch_height_part 0.45
set notch_tolerance   0.01
set partition_margin  30.0
set margin_tolerance  1.0
set partition_channel 40.0

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

set def_file [readable CHECK_DEF]
set lef_files [list [readable CHECK_TECH_LEF] [readable CHECK_CELL_LEF]]
if {$level eq "top"} {
    lappend lef_files [readable CHECK_SRAM_LEF] [readable CHECK_PARTITION_LEF]
}

foreach lef $lef_files {
    if {[catch {read_lef $lef} message]} {
        report FAIL read "LEF $lef: $message"
        finish
    }
}
if {[catch {read_def $def_file} message] || [ord::get_db_block] eq "NULL"} {
    report FAIL read "DEF $def_file: $message"
    finish
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set fault_name ""
if {[info exists ::env(CHECK_FAULT)]} {
    set fault_name $::env(CHECK_FAULT)
}
if {$fault_name eq ""} {
    report PASS read "[file tail $def_file]: [llength [$block getInsts]] instances,\
        [llength [$block getBTerms]] ports"
}

# -----------------------------------------------------------------------------
# Geometry
# -----------------------------------------------------------------------------

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc fmt {value} {
    return [format %.2f $value]
}

proc box_list {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc port_index {name} {
    if {[regexp {\[(\d+)\]$} $name -> index]} {
        return $index
    }
    return -1
}

proc supply_port {bterm} {
    return [expr {[$bterm getSigType] in {POWER GROUND}}]
}

# Signal ports matching any of the patterns, in name and index order
proc ports_matching {patterns} {
    set found {}
    foreach bterm [$::block getBTerms] {
        if {[supply_port $bterm]} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend found $bterm
                break
            }
        }
    }
    return [lsort -command compare_ports $found]
}

proc compare_ports {a b} {
    set a_name [$a getName]
    set b_name [$b getName]
    regsub {\[\d+\]$} $a_name {} a_base
    regsub {\[\d+\]$} $b_name {} b_base
    if {$a_base ne $b_base} {
        return [string compare $a_base $b_base]
    }
    return [expr {[port_index $a_name] - [port_index $b_name]}]
}

# Placed pin boxes of a port as {layer x0 y0 x1 y1}
proc pin_boxes {bterm} {
    set boxes {}
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] eq "NONE"} {
            continue
        }
        foreach box [$bpin getBoxes] {
            lappend boxes [list [[$box getTechLayer] getName] {*}[box_list $box]]
        }
    }
    return $boxes
}

proc pin_centre_x {bterm} {
    set box [$bterm getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2.0}]
}

# An edge is {horizontal|vertical coordinate low high} in database units. A
# pin is on it when every box of the pin touches the edge's line within its
# extent.
proc on_edge {bterm edge} {
    lassign $edge direction position low high
    set boxes [pin_boxes $bterm]
    if {[llength $boxes] == 0} {
        return 0
    }
    foreach box $boxes {
        lassign $box layer x0 y0 x1 y1
        if {$direction eq "horizontal"} {
            if {($y0 != $position && $y1 != $position) || $x0 < $low || $x1 > $high} {
                return 0
            }
        } else {
            if {($x0 != $position && $x1 != $position) || $y0 < $low || $y1 > $high} {
                return 0
            }
        }
    }
    return 1
}

proc name_list {names {limit 4}} {
    set shown [lrange $names 0 [expr {$limit - 1}]]
    if {[llength $names] > $limit} {
        lappend shown "and [expr {[llength $names] - $limit}] more"
    }
    return [join $shown ", "]
}

# One line for a group of ports that must lie on one edge
proc check_edge {check patterns edge edge_name} {
    set ports [ports_matching $patterns]
    if {[llength $ports] == 0} {
        report FAIL $check "no port matches [join $patterns { }]"
        return
    }
    set off {}
    foreach bterm $ports {
        if {![on_edge $bterm $edge]} {
            lappend off [$bterm getName]
        }
    }
    set figure "[expr {[llength $ports] - [llength $off]}] of [llength $ports] ports on the $edge_name"
    if {[llength $off]} {
        append figure ", off it: [name_list $off]"
    }
    report [verdict [expr {[llength $off] == 0}]] $check $figure
}

# One line for bus groups that must run from left to right in index order:
# every bit of group n lies left of every bit of group n + 1.
proc check_order {check bus group_width what} {
    set bits [ports_matching [list [string cat $bus {\[*\]}]]]
    if {[llength $bits] == 0 || [llength $bits] % $group_width} {
        report FAIL $check "$bus has [llength $bits] bits, not a multiple of $group_width"
        return
    }
    set groups [expr {[llength $bits] / $group_width}]
    set ranges {}
    for {set group 0} {$group < $groups} {incr group} {
        set xs {}
        foreach bterm [lrange $bits [expr {$group * $group_width}] \
                           [expr {($group + 1) * $group_width - 1}]] {
            if {[llength [pin_boxes $bterm]] == 0} {
                report FAIL $check "[$bterm getName] is not placed"
                return
            }
            lappend xs [pin_centre_x $bterm]
        }
        lappend ranges [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
    }
    set wrong {}
    for {set group 1} {$group < $groups} {incr group} {
        if {[lindex $ranges $group 0] <= [lindex $ranges [expr {$group - 1}] 1]} {
            lappend wrong "$what $group not right of $what [expr {$group - 1}]"
        }
    }
    set spans {}
    foreach range $ranges {
        lappend spans "[fmt [um [lindex $range 0]]]-[fmt [um [lindex $range 1]]]"
    }
    set figure "$groups ${what}s of $group_width bits, x [name_list $spans 3] um"
    if {[llength $wrong]} {
        set figure "[name_list $wrong 3] ($figure)"
    }
    report [verdict [expr {[llength $wrong] == 0}]] $check $figure
}

# Signal ports that no edge group names
proc check_assigned {check patterns} {
    set missing {}
    foreach bterm [$::block getBTerms] {
        if {[supply_port $bterm]} {
            continue
        }
        set known 0
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                set known 1
                break
            }
        }
        if {!$known || [llength [pin_boxes $bterm]] == 0} {
            lappend missing [$bterm getName]
        }
    }
    set ports [llength [ports_matching *]]
    set figure "[expr {$ports - [llength $missing]}] of $ports signal ports placed with a rule"
    if {[llength $missing]} {
        append figure ", without: [name_list $missing]"
    }
    report [verdict [expr {[llength $missing] == 0}]] $check $figure
}

# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------

proc master_pins {master} {
    set names {}
    foreach mterm [$master getMTerms] {
        lappend names [$mterm getName]
    }
    return $names
}

# A flip-flop has clock, data and output pins; a scan flip-flop adds SCD and
# SCE. Masters are classified once.
proc cell_kind {master} {
    set name [$master getName]
    if {[info exists ::cell_kinds($name)]} {
        return $::cell_kinds($name)
    }
    set pins [master_pins $master]
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        switch [$mterm getIoType] {
            INPUT  { incr inputs }
            OUTPUT { incr outputs }
        }
    }
    if {[$master isBlock]} {
        set kind block
    } elseif {"CLK" in $pins && "D" in $pins && "Q" in $pins} {
        set kind [expr {"SCD" in $pins && "SCE" in $pins ? "scan_flop" : "flop"}]
    } elseif {[$master isFiller] || ($inputs == 0 && $outputs == 0)} {
        set kind physical
    } elseif {$inputs == 1 && $outputs == 1} {
        set kind buffer
    } else {
        set kind logic
    }
    set ::cell_kinds($name) $kind
    return $kind
}

proc plain_name {name} {
    return [string trimleft [string map {\\ ""} $name]]
}

proc master_area {master} {
    return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# The synchronizer and reset synchronizer wrappers name their flops stage[n],
# and no other register of the design uses that name.
proc synchronizer_first_stage {inst} {
    return [regexp {(^|[./])stage\[0\](\$.*)?$} [plain_name [$inst getName]]]
}

# Scan sinks reached from a net through buffers and inverters: SCD pins of
# scan flops, output ports and the scan inputs of blocks
proc scan_sinks {net} {
    set sinks {}
    set pending [list $net]
    set seen [dict create]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend sinks [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            switch [cell_kind [$inst getMaster]] {
                scan_flop {
                    if {$pin eq "SCD"} {
                        lappend sinks [list flop $inst]
                    }
                }
                block {
                    if {[string match scan_in* $pin]} {
                        lappend sinks [list block "[plain_name [$inst getName]]/$pin"]
                    }
                }
                buffer {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend pending [$output getNet]
                        }
                    }
                }
            }
        }
    }
    return $sinks
}

# Follows one chain from a scan_in port. Returns {status flops end}.
proc trace_chain {port_name} {
    set bterm [$::block findBTerm $port_name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        return [list "$port_name is missing or unconnected" {} ""]
    }
    set net [$bterm getNet]
    set flops {}
    set visited [dict create]
    while {1} {
        set sinks [scan_sinks $net]
        set flop_sinks {}
        set ends {}
        foreach sink $sinks {
            lassign $sink kind object
            switch $kind {
                flop  { lappend flop_sinks $object }
                port  { if {[string match scan_out* $object]} { lappend ends $object } }
                block { return [list "leaves the level at $object" $flops ""] }
            }
        }
        set position [expr {[llength $flops] ? "after [plain_name [[lindex $flops end] getName]]" : "at $port_name"}]
        if {[llength $flop_sinks] + [llength $ends] > 1} {
            return [list "branches $position" $flops ""]
        }
        if {[llength $ends] == 1} {
            return [list ok $flops [lindex $ends 0]]
        }
        if {[llength $flop_sinks] == 0} {
            return [list "not stitched: no scan flop or scan_out $position" $flops ""]
        }
        set flop [lindex $flop_sinks 0]
        if {[dict exists $visited $flop]} {
            return [list "loops $position" $flops ""]
        }
        dict set visited $flop 1
        lappend flops $flop
        set net "NULL"
        foreach output {Q Q_N} {
            set iterm [$flop findITerm $output]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                set next [$iterm getNet]
                if {[llength [scan_sinks $next]]} {
                    set net $next
                    break
                }
            }
        }
        if {$net eq "NULL"} {
            return [list "not stitched: nothing follows [plain_name [$flop getName]]" $flops ""]
        }
    }
}

proc check_chains {expected limit exempt_patterns} {
    set chains {}
    set problems {}
    set on_chain [dict create]
    for {set chain 0} {$chain < $expected} {incr chain} {
        lassign [trace_chain "scan_in\[$chain\]"] status flops end
        if {$status ne "ok"} {
            lappend problems "chain $chain $status"
        } elseif {$end ne "scan_out\[$chain\]"} {
            lappend problems "chain $chain ends at $end"
        }
        lappend chains [list $status $flops]
        foreach flop $flops {
            dict incr on_chain $flop
        }
    }

    # Chains reach scan_out
    set complete [expr {$expected - [llength $problems]}]
    set figure "$complete of $expected chains run from scan_in to scan_out"
    if {[llength $problems]} {
        append figure ": [name_list $problems 2]"
    }
    report [verdict [expr {[llength $problems] == 0}]] scan.chains $figure

    set lengths {}
    foreach chain $chains {
        lappend lengths [llength [lindex $chain 1]]
    }
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set incomplete [expr {[llength $problems] ? "chains incomplete, traced " : ""}]

    # Length limit
    report [verdict [expr {![llength $problems] && $longest <= $limit}]] scan.length \
        "${incomplete}longest chain $longest flops, limit $limit"

    # Balance
    report [verdict [expr {![llength $problems] && $shortest > 0 && $longest - $shortest <= 1}]] \
        scan.balance "${incomplete}chains of $shortest to $longest flops ([join $lengths { }])"

    # Chain ends
    set bad_ends {}
    set chain 0
    foreach chain_entry $chains {
        set last [lindex $chain_entry 1 end]
        if {$last ne "" && [synchronizer_first_stage $last]} {
            lappend bad_ends "chain $chain ends on [plain_name [$last getName]]"
        }
        incr chain
    }
    if {[llength $bad_ends]} {
        set figure [name_list $bad_ends 2]
    } elseif {[llength $problems]} {
        set figure "chains incomplete, so their ends are unknown"
    } else {
        set figure "no chain ends on a synchronizer's first stage"
    }
    report [verdict [expr {![llength $problems] && ![llength $bad_ends]}]] scan.ends $figure

    # Every flop on a chain once
    set scan_flops 0
    set used_spares 0
    set off_chain {}
    set plain_flops {}
    set twice {}
    set exempt_on_chain {}
    set spares_on_chain {}
    foreach inst [$::block getInsts] {
        set kind [cell_kind [$inst getMaster]]
        set name [plain_name [$inst getName]]
        set exempt 0
        foreach pattern $exempt_patterns {
            if {[string match $pattern $name]} {
                set exempt 1
            }
        }
        set spare [expr {!$exempt && [string match $::spare_pattern $name]}]
        if {$spare && $kind eq "scan_flop" && [spare_in_use $inst 1]} {
            incr used_spares
            set spare 0
        }
        if {$spare} {
            if {[dict exists $on_chain $inst]} {
                lappend spares_on_chain $name
            }
        } elseif {$exempt} {
            if {[dict exists $on_chain $inst]} {
                lappend exempt_on_chain $name
            }
        } elseif {$kind eq "scan_flop"} {
            incr scan_flops
            if {![dict exists $on_chain $inst]} {
                lappend off_chain [plain_name [$inst getName]]
            } elseif {[dict get $on_chain $inst] > 1} {
                lappend twice [plain_name [$inst getName]]
            }
        } elseif {$kind eq "flop"} {
            lappend plain_flops [plain_name [$inst getName]]
        }
    }
    set stitched [expr {$scan_flops - [llength $off_chain]}]
    set figure "$stitched of $scan_flops scan flops on chains, $used_spares used spares among them,\
        [llength $plain_flops] flops without scan"
    foreach {label names} [list "off chains" $off_chain "on two chains" $twice "without scan" $plain_flops \
                               "kept out but on a chain" $exempt_on_chain "unused spares on a chain" $spares_on_chain] {
        if {[llength $names]} {
            append figure "; $label: [name_list $names 2]"
        }
    }
    report [verdict [expr {$scan_flops > 0 && ![llength $off_chain] && ![llength $twice] && ![llength $plain_flops]
                           && ![llength $exempt_on_chain] && ![llength $spares_on_chain]}]] scan.coverage $figure
}

# -----------------------------------------------------------------------------
# Layers
# -----------------------------------------------------------------------------

proc routing_level {layer_name} {
    set layer [$::tech findLayer $layer_name]
    if {$layer eq "NULL"} {
        error "no layer $layer_name in the technology"
    }
    return [$layer getRoutingLevel]
}

# Layers of a routed signal wire, vias counted by their upper layer
proc wire_layers {wire} {
    set layers [dict create]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                            $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            dict set layers [[$decoder getLayer] getName] 1
        } elseif {$opcode == $odb::dbWireDecoder_VIA} {
            dict set layers [[[$decoder getVia] getTopLayer] getName] 1
        } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
            dict set layers [[[$decoder getTechVia] getTopLayer] getName] 1
        }
    }
    return [dict keys $layers]
}

proc check_signal_layers {highest} {
    set limit [routing_level $highest]

    # Pins
    set pin_layers [dict create]
    set high_pins {}
    foreach bterm [$::block getBTerms] {
        if {[supply_port $bterm]} {
            continue
        }
        foreach box [pin_boxes $bterm] {
            set layer [lindex $box 0]
            dict incr pin_layers $layer
            if {[routing_level $layer] > $limit} {
                lappend high_pins "[$bterm getName] on $layer"
            }
        }
    }

    # Wires, where the level is routed
    set routed 0
    set high_nets {}
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            incr routed
            foreach layer [wire_layers $wire] {
                if {[routing_level $layer] > $limit} {
                    lappend high_nets "[plain_name [$net getName]] on $layer"
                    break
                }
            }
        }
        foreach swire [$net getSWires] {
            incr routed
            foreach box [$swire getWires] {
                set layer [expr {[$box isVia] ? [[[$box getTechVia] getTopLayer] getName] : [[$box getTechLayer] getName]}]
                if {[routing_level $layer] > $limit} {
                    lappend high_nets "[plain_name [$net getName]] on $layer"
                    break
                }
            }
        }
    }

    set layer_counts {}
    foreach layer [lsort [dict keys $pin_layers]] {
        lappend layer_counts "[dict get $pin_layers $layer] on $layer"
    }
    set figure "pins [join $layer_counts {, }]; "
    append figure [expr {$routed ? "$routed routed nets" : "not routed"}]
    append figure ", limit $highest"
    foreach {label names} [list "pins above" $high_pins "wires above" $high_nets] {
        if {[llength $names]} {
            append figure "; $label: [name_list $names 3]"
        }
    }
    report [verdict [expr {[dict size $pin_layers] && ![llength $high_pins] && ![llength $high_nets]}]] \
        layers.signals $figure
}

# Supply shapes by net, layer and direction. Vias are left out, and so are
# the small patches that the grid builder adds to via stacks for minimum area.
proc supply_shapes {} {
    set shapes {}
    foreach net [$::block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getWireShapeType] eq "DRCFILL"} {
                    continue
                }
                set direction [expr {[$box getDX] > [$box getDY] ? "horizontal" : "vertical"}]
                lappend shapes [list [$net getName] [[$box getTechLayer] getName] $direction \
                                    [box_list $box]]
            }
        }
    }
    return $shapes
}

# -----------------------------------------------------------------------------
# Flow settings
# -----------------------------------------------------------------------------

# One plain assignment of a variable in a make file
proc make_setting {text name} {
    set values {}
    foreach line [split $text \n] {
        if {[regexp "^\\s*(?:export\\s+)?$name\\s*(?::|\\?|\\+)?=\\s*(.*?)\\s*(?:#.*)?$" $line -> value]} {
            lappend values $value
        }
    }
    if {[llength $values] != 1} {
        error "$name is set [llength $values] times"
    }
    set value [lindex $values 0]
    if {![regexp {^[A-Za-z0-9_]+$} $value]} {
        error "$name is '$value', not a layer name"
    }
    return $value
}

proc check_flow_layers {config highest} {
    set handle [open $config]
    set text [read $handle]
    close $handle
    set lowest  [make_setting $text MIN_ROUTING_LAYER]
    set maximum [make_setting $text MAX_ROUTING_LAYER]
    set passed [expr {$maximum eq $highest && [routing_level $lowest] >= 1
                      && [routing_level $lowest] <= 2}]
    report [verdict $passed] flow.routing_layers \
        "[file tail [file dirname $config]]/[file tail $config]: $lowest to $maximum, signals up to $highest"
}

# -----------------------------------------------------------------------------
# Fault injection
# -----------------------------------------------------------------------------

# With CHECK_FAULT set, the script writes a copy of the DEF with that one
# fault to CHECK_FAULT_DEF and stops, so that the check can be run on it and
# seen to reject it.

proc move_pin {bterm dx dy} {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lassign [box_list $box] x0 y0 x1 y1
            set layer [$box getTechLayer]
            odb::dbBox_destroy $box
            odb::dbBox_create $bpin $layer [expr {$x0 + $dx}] [expr {$y0 + $dy}] \
                [expr {$x1 + $dx}] [expr {$y1 + $dy}]
        }
    }
}

proc first_of {insts kind} {
    foreach inst $insts {
        if {[cell_kind [$inst getMaster]] eq $kind} {
            return $inst
        }
    }
    error "no $kind"
}

if {$fault_name ne ""} {
    set die [$block getDieArea]
    set fault_error [catch {switch $fault_name {
        pin_edge {
            # A top-edge input moved to the bottom edge (partition) or a pixel
            # input moved from the notch to the left edge (top)
            if {$level eq "partition"} {
                set bterm [$block findBTerm line_strobe]
                move_pin $bterm 0 [expr {-[[$bterm getBBox] yMax] + [[$bterm getBBox] dy]}]
            } else {
                set bterm [$block findBTerm pix_valid]
                move_pin $bterm [expr {-[[$bterm getBBox] xMin]}] 0
            }
        }
        pin_notch {
            # A pixel input moved 1 um to the right, into the notch
            move_pin [$block findBTerm {pix_data[0]}] $dbu 0
        }
        lane_order {
            # Bit 0 of the first link moved beside the last link's bits
            set first [$block findBTerm {link_data[0]}]
            set last  [lindex [ports_matching [list {link_data\[*\]}]] end]
            move_pin $first [expr {round([pin_centre_x $last] - [pin_centre_x $first]) + 2 * $dbu}] 0
        }
        pin_layer {
            set bterm [lindex [ports_matching [list {link_data\[*\]}]] 0]
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    lassign [box_list $box] x0 y0 x1 y1
                    odb::dbBox_destroy $box
                    odb::dbBox_create $bpin [$tech findLayer TopMetal1] $x0 $y0 $x1 $y1
                }
            }
        }
        wire_layer {
            # A routed segment one layer above the signal limit
            set net [[lindex [ports_matching [list {link_data\[*\]}]] 0] getNet]
            set limit [routing_level $top_signal_layer($level)]
            set layer [$tech findRoutingLayer [expr {$limit + 1}]]
            set centre [[lindex [ports_matching [list {link_data\[*\]}]] 0] getBBox]
            set x [expr {([$centre xMin] + [$centre xMax]) / 2}]
            set encoder [odb::dbWireEncoder]
            $encoder begin [odb::dbWire_create $net]
            $encoder newPath $layer ROUTED
            $encoder addPoint $x [expr {10 * $dbu}]
            $encoder addPoint $x [expr {60 * $dbu}]
            $encoder end
        }
        strap_direction {
            # One grid strap turned across its preferred run
            set layer [lindex $grid_layers($level) 0]
            foreach net [$block getNets] {
                if {[$net getSigType] ni {POWER GROUND}} {
                    continue
                }
                foreach swire [$net getSWires] {
                    foreach box [$swire getWires] {
                        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
                            lassign [box_list $box] x0 y0 x1 y1
                            odb::dbSBox_create $swire [$box getTechLayer] $x0 $y0 \
                                [expr {$x0 + ($y1 - $y0)}] [expr {$y0 + ($x1 - $x0)}] STRIPE
                            odb::dbSBox_destroy $box
                            break
                        }
                    }
                    break
                }
                break
            }
        }
        chain_break {
            # The first scan flop's shift input tied to its own output
            set flop [first_of [$block getInsts] scan_flop]
            set shift_in [$flop findITerm SCD]
            set q_net [[$flop findITerm Q] getNet]
            $shift_in disconnect
            $shift_in connect $q_net
        }
        chain_end_sync {
            # The last flop of chain 0 swapped with a synchronizer's first stage
            lassign [trace_chain {scan_in[0]}] status flops end
            set last [lindex $flops end]
            set sync ""
            foreach inst [$block getInsts] {
                if {[cell_kind [$inst getMaster]] eq "scan_flop" && [synchronizer_first_stage $inst]} {
                    set sync $inst
                    break
                }
            }
            if {$status ne "ok" || $sync eq ""} {
                error "needs a stitched chain 0 and a synchronizer's first stage"
            }
            # The synchronizer ends chain 0, and the former last flop takes
            # the synchronizer's place in its own chain.
            set before [[$last findITerm SCD] getNet]
            set sync_in [[$sync findITerm SCD] getNet]
            set sync_q [[$sync findITerm Q] getNet]
            [$last findITerm SCD] disconnect
            [$sync findITerm SCD] disconnect
            [$last findITerm SCD] connect $sync_in
            [$sync findITerm SCD] connect $before
            set last_q [[$last findITerm Q] getNet]
            set port [$block findBTerm {scan_out[0]}]
            $port disconnect
            $port connect $sync_q
            foreach iterm [$sync_q getITerms] {
                if {[$iterm getInst] ne $sync && [[$iterm getMTerm] getName] eq "SCD"} {
                    $iterm disconnect
                    $iterm connect $last_q
                }
            }
        }
        spare_chain - spare_chain_used {
            # The first unused spare flop by name stitched into the middle
            # of the first shortest chain, ahead of a flop with reset. The
            # fault joins its scan pins alone. The used form also takes the
            # clock, reset and scan enable of the flop after it and its
            # shift input as data, as a fix would, and must pass the check.
            set chains {}
            for {set chain 0} {$chain < $chain_count($level)} {incr chain} {
                lassign [trace_chain "scan_in\[$chain\]"] status flops end
                if {$status ne "ok"} {
                    error "chain $chain $status"
                }
                lappend chains $flops
            }
            set lengths [lmap flops $chains {llength $flops}]
            set flops [lindex $chains [lsearch -exact $lengths [tcl::mathfunc::min {*}$lengths]]]
            set next ""
            foreach flop [lrange $flops [expr {[llength $flops] / 2}] end] {
                if {[$flop findITerm RESET_B] ne "NULL"} {
                    set next $flop
                    break
                }
            }
            set spares {}
            foreach inst [$block getInsts] {
                set name [plain_name [$inst getName]]
                if {[string match $spare_pattern $name] && [cell_kind [$inst getMaster]] eq "scan_flop"
                    && ![spare_in_use $inst 1]} {
                    lappend spares [list $name $inst]
                }
            }
            if {$next eq "" || ![llength $spares]} {
                error "needs a flop with reset in the second half of a chain and an unused spare flop"
            }
            set spare [lindex [lsort -index 0 $spares] 0 1]
            set shift_net [[$next findITerm SCD] getNet]
            set spare_net [odb::dbNet_create $block spare_chain_q]
            [$next findITerm SCD] disconnect
            [$next findITerm SCD] connect $spare_net
            [$spare findITerm Q] connect $spare_net
            set pins [list SCD $shift_net SCE [[$next findITerm SCE] getNet]]
            if {$fault_name eq "spare_chain_used"} {
                lappend pins D $shift_net CLK [[$next findITerm CLK] getNet] RESET_B [[$next findITerm RESET_B] getNet]
            }
            foreach {pin net} $pins {
                [$spare findITerm $pin] disconnect
                [$spare findITerm $pin] connect $net
            }
        }
        utilization {
            # A quarter of the rows taken away
            set rows [$block getRows]
            foreach row [lrange $rows 0 [expr {[llength $rows] / 4 - 1}]] {
                odb::dbRow_destroy $row
            }
        }
        sram_orientation {
            # One SRAM turned by 180 degrees on its own site
            set sram ""
            foreach inst [$block getInsts] {
                if {[string match RM_IHPSG13* [[$inst getMaster] getName]]} {
                    set sram $inst
                    break
                }
            }
            set box [$sram getBBox]
            lassign [list [$box xMin] [$box yMin]] x y
            $sram setPlacementStatus PLACED
            $sram setOrient R180
            set box [$sram getBBox]
            lassign [$sram getLocation] origin_x origin_y
            $sram setLocation [expr {$origin_x + $x - [$box xMin]}] [expr {$origin_y + $y - [$box yMin]}]
        }
        partition_channel {
            # Partition 3 moved 20 um to the right
            set inst [$block findInst u_part3]
            lassign [$inst getLocation] x y
            $inst setPlacementStatus PLACED
            $inst setLocation [expr {$x + 20 * $dbu}] $y
        }
        outline {
            # The notch filled in
            $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
        }
        partition_scan {
            # A partition's scan input cut from its port
            [[$block findInst u_part1] findITerm {scan_in[2]}] disconnect
        }
        notch_cell {
            set inst [first_of [$block getInsts] logic]
            $inst setLocation [expr {[$die xMax] - 100 * $dbu}] [expr {[$die yMax] - 100 * $dbu}]
        }
        default {
            error "unknown fault"
        }
    }} message]
    if {$fault_error} {
        report FAIL fault "$fault_name: [lindex [split $message \n] 0]"
        finish
    }
    write_def [setting CHECK_FAULT_DEF]
    puts "Wrote [setting CHECK_FAULT_DEF] with fault $fault_name"
    exit 0
}

# =============================================================================
# Partition
# =============================================================================

if {$level eq "partition"} {
    set die [$block getDieArea]
    set top_edge    [list horizontal [$die yMax] [$die xMin] [$die xMax]]
    set bottom_edge [list horizontal [$die yMin] [$die xMin] [$die xMax]]

    # -------------------------------------------------------------------------
    # Utilization
    # -------------------------------------------------------------------------

    check partition.utilization {
        set netlist [input_file CHECK_NETLIST]
        set handle [open $netlist]
        set synthesized [dict create]
        while {[gets $handle line] >= 0} {
            if {[regexp {^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> cell name]} {
                set master [[ord::get_db] findMaster $cell]
                if {$master ne "NULL"} {
                    dict set synthesized [plain_name $name] $master
                }
            }
        }
        close $handle
        if {[dict size $synthesized] == 0} {
            error "no cell instances found in $netlist"
        }

        set core_area 0.0
        foreach row [$block getRows] {
            set site [$row getSite]
            set core_area [expr {$core_area + [um [$site getWidth]] * [um [$site getHeight]] * [$row getSiteCount]}]
        }
        if {$core_area <= 0} {
            error "the DEF has no rows"
        }

        # Synthesized cells count at their placed size (scan cells, resized
        # cells) and, where the flow removed them, at their synthesized size.
        set synth_area 0.0
        set placed_area 0.0
        set added_buffers 0
        set added_other 0
        set present [dict create]
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            set kind [cell_kind $master]
            if {$kind eq "block" || [$master isFiller]} {
                continue
            }
            set area [master_area $master]
            set placed_area [expr {$placed_area + $area}]
            set name [plain_name [$inst getName]]
            if {[dict exists $synthesized $name]} {
                set synth_area [expr {$synth_area + $area}]
                dict set present $name 1
            } elseif {$kind eq "buffer"} {
                incr added_buffers
            } else {
                incr added_other
            }
        }
        set removed 0
        dict for {name master} $synthesized {
            if {![dict exists $present $name]} {
                set synth_area [expr {$synth_area + [master_area $master]}]
                incr removed
            }
        }
        set synth_percent  [expr {100.0 * $synth_area / $core_area}]
        set placed_percent [expr {100.0 * $placed_area / $core_area}]
        set passed [expr {abs($synth_percent - $utilization_target) <= $utilization_tolerance}]
        report [verdict $passed] partition.utilization [format \
            "synthesized cells %.1f%% of %.0f um2 core (target %.0f%% +- %.0f points),\
 %d of them removed by the flow; placed %.1f%% with %d buffers and %d other cells added" \
            $synth_percent $core_area $utilization_target $utilization_tolerance \
            $removed $placed_percent $added_buffers $added_other]
    }

    # -------------------------------------------------------------------------
    # Pins
    # -------------------------------------------------------------------------

    set top_ports {clk rst_n line_* reg_* xbar_* test_mode scan_en scan_in* scan_out*}
    set bottom_ports {link_data* link_lock*}
    check pins.top_edge {
        check_edge pins.top_edge $top_ports $top_edge "top edge"
    }
    check pins.bottom_edge {
        check_edge pins.bottom_edge $bottom_ports $bottom_edge "bottom edge"
    }
    check pins.lane_order {
        set lanes [llength [ports_matching [list {link_lock\[*\]}]]]
        set bits [llength [ports_matching [list {link_data\[*\]}]]]
        if {$lanes == 0} {
            error "no link_lock port"
        }
        check_order pins.lane_order link_data [expr {$bits / $lanes}] lane
    }
    check pins.lock_order {
        check_order pins.lock_order link_lock 1 lane
    }
    check pins.assigned {
        check_assigned pins.assigned [concat $top_ports $bottom_ports]
    }

    # -------------------------------------------------------------------------
    # Layers
    # -------------------------------------------------------------------------

    check layers.signals {
        check_signal_layers $top_signal_layer(partition)
    }

    # Rails on Metal1 and upright straps on Metal5, nothing else
    check layers.supply {
        set straps [dict create]
        set wrong {}
        foreach shape [supply_shapes] {
            lassign $shape net layer direction
            if {$layer eq "Metal5" && $direction eq "vertical"} {
                dict incr straps $net
            } elseif {$layer ne "Metal1"} {
                lappend wrong "$net $direction on $layer"
            }
        }
        set counts {}
        foreach net {VDD VSS} {
            set count [expr {[dict exists $straps $net] ? [dict get $straps $net] : 0}]
            lappend counts "$count $net"
            if {$count == 0} {
                lappend wrong "no $net strap"
            }
        }
        set figure "vertical Metal5 straps: [join $counts {, }]"
        if {[llength $wrong]} {
            append figure "; [name_list [lsort -unique $wrong] 3]"
        }
        report [verdict [expr {![llength $wrong]}]] layers.supply $figure
    }

    # -------------------------------------------------------------------------
    # Scan
    # -------------------------------------------------------------------------

    check scan.chains {
        check_chains $chain_count(partition) $chain_limit {}
    }
}

# =============================================================================
# Top
# =============================================================================

if {$level eq "top"} {

    # -------------------------------------------------------------------------
    # Outline
    # -------------------------------------------------------------------------

    # The die must be the L: its six corners are the bounding box's with the
    # upper-right one replaced by the notch's inner corner.
    set notch ""
    check outline.notch {
        set points [[$block getDieAreaPolygon] getPoints]
        set corners {}
        for {set i 0} {$i < [$points size]} {incr i} {
            set point [$points get $i]
            lappend corners [list [$point getX] [$point getY]]
        }
        set corners [lsort -unique $corners]
        set die [$block getDieArea]
        lassign [box_list $die] x0 y0 x1 y1
        set inner_x {}
        set inner_y {}
        foreach corner $corners {
            lassign $corner x y
            if {$x != $x0 && $x != $x1} {
                lappend inner_x $x
            }
            if {$y != $y0 && $y != $y1} {
                lappend inner_y $y
            }
        }
        set inner_x [lsort -unique $inner_x]
        set inner_y [lsort -unique $inner_y]
        set shape_ok 0
        if {[llength $corners] == 6 && [llength $inner_x] == 1 && [llength $inner_y] == 1} {
            set notch_x [lindex $inner_x 0]
            set notch_y [lindex $inner_y 0]
            set expected [lsort [list [list $x0 $y0] [list $x1 $y0] [list $x1 $notch_y] \
                                     [list $notch_x $notch_y] [list $notch_x $y1] [list $x0 $y1]]]
            set shape_ok [expr {$corners eq $expected}]
        }
        if {!$shape_ok} {
            report FAIL outline.notch "die is not an L notched at the upper right: [llength $corners] corners"
        } else {
            set notch [list $notch_x $notch_y $x1 $y1]
            set width_part  [expr {double($x1 - $notch_x) / ($x1 - $x0)}]
            set height_part [expr {double($y1 - $notch_y) / ($y1 - $y0)}]
            set passed [expr {abs($width_part - $notch_width_part) <= $notch_tolerance
                              && abs($height_part - $notch_height_part) <= $notch_tolerance}]
            report [verdict $passed] outline.notch [format \
                "notch %.3f of the width by %.3f of the height (%s by %s um), target %.2f by %.2f +- %.2f" \
                $width_part $height_part [fmt [um [expr {$x1 - $notch_x}]]] \
                [fmt [um [expr {$y1 - $notch_y}]]] $notch_width_part $notch_height_part $notch_tolerance]
        }
    }

    check outline.aspect {
        set die [$block getDieArea]
        set ratio [expr {double([$die dx]) / [$die dy]}]
        report [verdict [expr {abs($ratio - $aspect_target) <= $aspect_tolerance}]] outline.aspect \
            [format "bounding box %s by %s um, ratio %.3f (target %.2f +- %.2f)" \
                 [fmt [um [$die dx]]] [fmt [um [$die dy]]] $ratio $aspect_target $aspect_tolerance]
    }

    check outline.notch_empty {
        if {$notch eq ""} {
            error "no notch, since the outline is not an L"
        }
        set insts {}
        foreach inst [$block getInsts] {
            if {[overlaps [box_list [$inst getBBox]] $notch]} {
                lappend insts [plain_name [$inst getName]]
            }
        }
        set rows {}
        foreach row [$block getRows] {
            if {[overlaps [box_list [$row getBBox]] $notch]} {
                lappend rows [$row getName]
            }
        }
        set figure "[llength $insts] instances and [llength $rows] rows in the notch"
        if {[llength $insts] || [llength $rows]} {
            append figure ": [name_list [concat $insts $rows] 3]"
        }
        report [verdict [expr {![llength $insts] && ![llength $rows]}]] outline.notch_empty $figure
    }

    # -------------------------------------------------------------------------
    # SRAMs
    # -------------------------------------------------------------------------

    set srams {}
    foreach inst [$block getInsts] {
        if {[string match RM_IHPSG13_2P_512x32* [[$inst getMaster] getName]]} {
            lappend srams $inst
        }
    }

    check sram.count {
        report [verdict [expr {[llength $srams] == 16}]] sram.count "[llength $srams] SRAMs, 16 wanted"
    }

    # Rows from the top edge down. Rows 1 and 2 face their pins into one bank
    # channel and rows 3 and 4 into the other: R0 above with its pins below,
    # MX below with its pins above.
    check sram.orientation {
        set rows [dict create]
        foreach inst $srams {
            dict lappend rows [[$inst getBBox] yMin] $inst
        }
        set row_keys [lsort -integer -decreasing [dict keys $rows]]
        if {[llength $row_keys] != 4} {
            error "SRAMs stand in [llength $row_keys] rows, not 4"
        }
        set wrong {}
        set summary {}
        set row 1
        foreach key $row_keys {
            set orient [expr {$row % 2 ? "R0" : "MX"}]
            set facing [expr {$row % 2 ? "down" : "up"}]
            set members [dict get $rows $key]
            foreach inst $members {
                if {[$inst getOrient] ne $orient} {
                    lappend wrong "[plain_name [$inst getName]] $orient wanted, [$inst getOrient] found"
                    continue
                }
                set pin_y 0.0
                set pins 0
                foreach iterm [$inst getITerms] {
                    if {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
                        set box [$iterm getBBox]
                        set pin_y [expr {$pin_y + ([$box yMin] + [$box yMax]) / 2.0}]
                        incr pins
                    }
                }
                set box [$inst getBBox]
                set centre [expr {([$box yMin] + [$box yMax]) / 2.0}]
                set pins_face [expr {$pins && $pin_y / $pins < $centre ? "down" : "up"}]
                if {$pins_face ne $facing} {
                    lappend wrong "[plain_name [$inst getName]] pins face $pins_face"
                }
            }
            lappend summary "row $row [llength $members] x $orient pins $facing"
            incr row
        }
        set figure [join $summary ", "]
        if {[llength $wrong]} {
            set figure "[name_list $wrong 2] ($figure)"
        }
        report [verdict [expr {![llength $wrong]}]] sram.orientation $figure
    }

    check sram.arm {
        if {$notch eq ""} {
            error "no notch, since the outline is not an L"
        }
        lassign $notch notch_x notch_y
        set outside {}
        foreach inst $srams {
            set box [$inst getBBox]
            if {[$box xMax] > $notch_x || [$box yMin] < $notch_y} {
                lappend outside [plain_name [$inst getName]]
            }
        }
        report [verdict [expr {[llength $srams] && ![llength $outside]}]] sram.arm \
            "[expr {[llength $srams] - [llength $outside]}] of [llength $srams] SRAMs in the upper arm[expr {[llength $outside] ? ", outside: [name_list $outside 2]" : ""}]"
    }

    # -------------------------------------------------------------------------
    # Partitions
    # -------------------------------------------------------------------------

    set partitions {}
    check partitions.row {
        set die [$block getDieArea]
        set wrong {}
        set orients {}
        set margins {}
        for {set index 0} {$index < 4} {incr index} {
            set inst [$block findInst u_part$index]
            if {$inst eq "NULL"} {
                error "no instance u_part$index"
            }
            lappend partitions $inst
            lappend orients [$inst getOrient]
            if {[$inst getOrient] ne "R0"} {
                lappend wrong "u_part$index in [$inst getOrient]"
            }
            set margin [um [expr {[[$inst getBBox] yMin] - [$die yMin]}]]
            lappend margins [fmt $margin]
            if {abs($margin - $partition_margin) > $margin_tolerance} {
                lappend wrong "u_part$index [fmt $margin] um above the bottom edge"
            }
        }
        set channels {}
        for {set index 1} {$index < 4} {incr index} {
            set left  [[lindex $partitions [expr {$index - 1}]] getBBox]
            set right [[lindex $partitions $index] getBBox]
            set channel [um [expr {[$right xMin] - [$left xMax]}]]
            lappend channels [fmt $channel]
            if {$channel <= 0 || $channel > $partition_channel} {
                lappend wrong "channel [expr {$index - 1}]-$index of [fmt $channel] um"
            }
        }
        set figure "orientations [join $orients /], bottom margins [join [lsort -unique $margins] /] um\
 (target $partition_margin), channels [join $channels /] um (at most $partition_channel)"
        if {[llength $wrong]} {
            set figure "[name_list $wrong 3]; $figure"
        }
        report [verdict [expr {![llength $wrong]}]] partitions.row $figure
    }

    # -------------------------------------------------------------------------
    # Pins
    # -------------------------------------------------------------------------

    set die [$block getDieArea]
    set bottom_edge [list horizontal [$die yMin] [$die xMin] [$die xMax]]
    set left_edge   [list vertical [$die xMin] [$die yMin] [$die yMax]]

    set notch_ports {pix_* pixel_*}
    set link_ports  {link_data* link_lock*}
    set left_ports  {ring_* test_mode scan_*}
    set core_ports  {core_clk core_rst_n}

    check pins.notch_edge {
        if {$notch eq ""} {
            error "no notch, since the outline is not an L"
        }
        lassign $notch notch_x notch_y x1 y1
        check_edge pins.notch_edge $notch_ports [list vertical $notch_x $notch_y $y1] \
            "notch's inner vertical edge"
    }
    check pins.bottom_edge {
        check_edge pins.bottom_edge $link_ports $bottom_edge "bottom edge"
    }
    check pins.link_order {
        check_order pins.link_order link_data 24 link
    }
    check pins.lock_order {
        check_order pins.lock_order link_lock 1 link
    }
    check pins.left_edge {
        check_edge pins.left_edge $left_ports $left_edge "left edge"
    }
    check pins.core {
        if {[llength $partitions] != 4} {
            error "partitions not found"
        }
        set low  [[[lindex $partitions 1] getBBox] xMax]
        set high [[[lindex $partitions 2] getBBox] xMin]
        check_edge pins.core $core_ports [list horizontal [$die yMin] $low $high] \
            "bottom edge between partitions 1 and 2"
    }
    check pins.assigned {
        check_assigned pins.assigned [concat $notch_ports $link_ports $left_ports $core_ports]
    }

    # Every pin shape lies inside the L: within the bounding box and clear of
    # the notch, which it may touch. The LEF abstract, where CHECK_TOP_LEF
    # names it, is read against the DEF's outline.
    check pins.inside {
        if {$notch eq ""} {
            error "no notch, since the outline is not an L"
        }
        set die [$block getDieArea]
        set shapes {}
        foreach bterm [$block getBTerms] {
            foreach box [pin_boxes $bterm] {
                lappend shapes [list DEF [$bterm getName] {*}[lrange $box 1 end]]
            }
        }
        set sources DEF
        if {[info exists ::env(CHECK_TOP_LEF)] && $::env(CHECK_TOP_LEF) ne ""} {
            read_lef [input_file CHECK_TOP_LEF]
            set master [[ord::get_db] findMaster [$block getName]]
            if {$master eq "NULL"} {
                error "no macro [$block getName] in $::env(CHECK_TOP_LEF)"
            }
            if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
                error "abstract of [fmt [um [$master getWidth]]] by [fmt [um [$master getHeight]]] um,\
                    die of [fmt [um [$die dx]]] by [fmt [um [$die dy]]] um"
            }
            foreach mterm [$master getMTerms] {
                foreach mpin [$mterm getMPins] {
                    foreach box [$mpin getGeometry] {
                        lappend shapes [list abstract [$mterm getName] {*}[box_list $box]]
                    }
                }
            }
            lappend sources abstract
        }
        set counts [dict create]
        set outside {}
        foreach shape $shapes {
            lassign $shape source name x0 y0 x1 y1
            dict incr counts $source
            if {$x0 < [$die xMin] || $y0 < [$die yMin] || $x1 > [$die xMax] || $y1 > [$die yMax]
                || [overlaps [list $x0 $y0 $x1 $y1] $notch]} {
                lappend outside "$name in the $source at ([fmt [um $x0]] [fmt [um $y0]])-([fmt [um $x1]] [fmt [um $y1]])"
            }
        }
        set totals {}
        foreach source $sources {
            lappend totals "[expr {[dict exists $counts $source] ? [dict get $counts $source] : 0}] in the $source"
        }
        set figure "[expr {[llength $shapes] - [llength $outside]}] of [llength $shapes] pin shapes\
            inside the L ([join $totals {, }])"
        if {[llength $outside]} {
            append figure ", outside: [name_list $outside 2]"
        }
        report [verdict [expr {[llength $shapes] && ![llength $outside]}]] pins.inside $figure
    }

    # -------------------------------------------------------------------------
    # Layers
    # -------------------------------------------------------------------------

    check layers.signals {
        check_signal_layers $top_signal_layer(top)
    }

    # Rails on Metal1, upright TopMetal1 and level TopMetal2 straps. Shapes on
    # Metal2 to Metal5 are accepted only over an SRAM, where they join its
    # supply pins, and upright TopMetal2 only from the bottom edge, where the
    # supply taps enter.
    check layers.supply {
        set sram_boxes {}
        foreach inst $srams {
            lappend sram_boxes [box_list [$inst getBBox]]
        }
        set die [$block getDieArea]
        set straps [dict create]
        set wrong {}
        set over_srams 0
        set outside_srams [dict create]
        set taps 0
        foreach shape [supply_shapes] {
            lassign $shape net layer direction box
            if {($layer eq "TopMetal1" && $direction eq "vertical")
                || ($layer eq "TopMetal2" && $direction eq "horizontal")} {
                dict incr straps "$net $layer"
            } elseif {$layer eq "TopMetal2" && [lindex $box 1] == [$die yMin]} {
                incr taps
            } elseif {$layer eq "Metal1"} {
                continue
            } elseif {[routing_level $layer] <= [routing_level Metal5]} {
                set inside 0
                foreach sram $sram_boxes {
                    lassign $sram sx0 sy0 sx1 sy1
                    lassign $box bx0 by0 bx1 by1
                    if {$bx0 >= $sx0 && $bx1 <= $sx1 && $by0 >= $sy0 && $by1 <= $sy1} {
                        set inside 1
                        break
                    }
                }
                if {$inside} {
                    incr over_srams
                } else {
                    dict incr outside_srams "$net on $layer"
                    if {![info exists first_outside]} {
                        set first_outside "[fmt [um $bx0]] [fmt [um $by0]] [fmt [um $bx1]] [fmt [um $by1]]"
                    }
                }
            } else {
                lappend wrong "$net $direction on $layer"
            }
        }
        dict for {shape count} $outside_srams {
            lappend wrong "$count $shape outside the SRAMs (first at $first_outside um)"
        }
        set counts {}
        foreach net {VDD VSS} {
            foreach layer {TopMetal1 TopMetal2} {
                set count [expr {[dict exists $straps "$net $layer"] ? [dict get $straps "$net $layer"] : 0}]
                lappend counts "$count $net on $layer"
                if {$count == 0} {
                    lappend wrong "no $net strap on $layer"
                }
            }
        }
        set figure "straps [join $counts {, }]; $taps tap stubs, $over_srams shapes over SRAMs"
        if {[llength $wrong]} {
            set figure "[name_list [lsort -unique $wrong] 3]; $figure"
        }
        report [verdict [expr {![llength $wrong]}]] layers.supply $figure
    }

    # -------------------------------------------------------------------------
    # Scan
    # -------------------------------------------------------------------------

    # The phase counter of the shift sequencer is kept out of the chains.
    check scan.chains {
        check_chains $chain_count(top) $chain_limit [list u_scan_phase.phase*]
    }

    # Scan ports above the top's own pass straight to the partitions
    check scan.partition_ports {
        set wrong {}
        set joined 0
        for {set index 0} {$index < 4} {incr index} {
            set inst [$block findInst u_part$index]
            for {set bit 0} {$bit < $chain_count(partition)} {incr bit} {
                set port [expr {$chain_count(top) + $chain_count(partition) * $index + $bit}]
                set in_port [$block findBTerm "scan_in\[$port\]"]
                set out_pin [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm "scan_out\[$bit\]"]}]
                if {$in_port eq "NULL" || $out_pin eq "NULL"
                    || [$in_port getNet] eq "NULL" || [$out_pin getNet] eq "NULL"} {
                    lappend wrong "scan port $port or u_part$index scan pin $bit missing"
                    continue
                }
                set in_sinks  [scan_sinks [$in_port getNet]]
                set out_sinks [scan_sinks [$out_pin getNet]]
                if {$in_sinks ne [list [list block "u_part$index/scan_in\[$bit\]"]]} {
                    lappend wrong "scan_in\[$port\] reaches [llength $in_sinks] sinks, not u_part$index"
                } elseif {$out_sinks ne [list [list port "scan_out\[$port\]"]]} {
                    lappend wrong "u_part$index scan_out\[$bit\] does not reach scan_out\[$port\] alone"
                } else {
                    incr joined
                }
            }
        }
        set figure "$joined of [expr {4 * $chain_count(partition)}] partition chains joined to their scan ports"
        if {[llength $wrong]} {
            append figure ": [name_list $wrong 2]"
        }
        report [verdict [expr {![llength $wrong]}]] scan.partition_ports $figure
    }
}

# =============================================================================
# Flow settings
# =============================================================================

check flow.routing_layers {
    check_flow_layers [input_file CHECK_CONFIG] $top_signal_layer($level)
}

finish
