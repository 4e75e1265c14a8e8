# =============================================================================
# ir_shift.tcl
# Static IR drop of a level in staggered scan shift
# =============================================================================

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

set ::failures 0

proc report {status check figure} {
    if {$status ne "PASS" && $status ne "INFO"} {
        set status FAIL
        incr ::failures
    }
    puts [format "%-4s  %-22s %s" $status $check $figure]
}

proc finish {} {
    set status [expr {$::failures == 0 ? "PASS" : "FAIL"}]
    puts [format "%-4s  %-22s %d failed" $status total $::failures]
    exit [expr {$::failures == 0 ? 0 : 1}]
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        report FAIL read "$name is not set"
        finish
    }
    return $::env($name)
}

proc optional {name} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return ""
}

proc readable {path what} {
    if {![file readable $path]} {
        report FAIL read "$what: cannot read $path"
        finish
    }
    return $path
}

# Runs a tool command; an error ends the check as failed
proc must {what body} {
    if {[catch {uplevel 1 $body} message]} {
        report FAIL $what [lindex [split $message \n] 0]
        finish
    }
}

# -----------------------------------------------------------------------------
# Limits
# -----------------------------------------------------------------------------

# The limit of 2% at 1.25 times the load is 1.6% at the load itself, since
# static drop scales with the load. The levels' drops add, so the top takes
# 1.0% and the partition 0.6% of it, judged at 1.25 times the load as 1.25%
# and 0.75%.
set load_scale 1.25
array set share_pct {top 1.25 partition 0.75}

set level [setting IR_LEVEL]
if {![info exists share_pct($level)]} {
    report FAIL read "IR_LEVEL is $level, not top or partition"
    finish
}
set limit_pct $share_pct($level)

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

set def_file  [readable [setting IR_DEF] IR_DEF]
set spef_file [readable [setting IR_SPEF] IR_SPEF]
set sdc_file  [readable [setting IR_SDC] IR_SDC]
set supply_v  [setting IR_SUPPLY_V]
set out_dir   [setting IR_OUT]
file mkdir $out_dir

foreach lef [setting IR_LEFS] {
    must read [list read_lef [readable $lef LEF]]
}
foreach lib [setting IR_LIBS] {
    must read [list read_liberty [readable $lib Liberty]]
}
must read [list read_def $def_file]
set block [ord::get_db_block]
if {$block eq "NULL"} {
    report FAIL read "DEF $def_file holds no design"
    finish
}

# With IR_FAULT_DEF set, the script writes a copy of the DEF in which each
# rail keeps only its leftmost tap, then stops.
if {[optional IR_FAULT_DEF] ne ""} {
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            continue
        }
        set leftmost ""
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {$leftmost eq "" || [$box xMin] < [lindex $leftmost 1]} {
                    set leftmost [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin {*}$leftmost
        $bpin setPlacementStatus FIRM
    }
    write_def $::env(IR_FAULT_DEF)
    puts "Wrote $::env(IR_FAULT_DEF) with one tap a rail"
    exit 0
}

must read [list read_spef $spef_file]

# Each hardened block is a macro without power in its Liberty, and takes the
# figures of its own run of this script: IR_MACRO_POWER lists master and
# output folder pairs. In BIST the partitions send blank lines and take the
# figure of their traffic run.
set load [setting IR_LOAD]
array set needed {shift {shift idle} func {func} bist {func}}
array set macro_load {shift shift func func bist func}
if {![info exists needed($load)]} {
    report FAIL read "IR_LOAD is $load, not shift, func or bist"
    finish
}
array set macro_power {}
foreach {master folder} [optional IR_MACRO_POWER] {
    set file [readable [file join $folder power_$macro_load($load).txt] "IR_MACRO_POWER $master"]
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*(shift|idle|func)\s+([0-9.eE+-]+)\s*$} $line -> figure watts]} {
            set macro_power($master,$figure) $watts
        }
    }
    close $channel
    foreach figure $needed($load) {
        if {![info exists macro_power($master,$figure)]} {
            report FAIL read "IR_MACRO_POWER $master: $file gives no $figure power"
            finish
        }
    }
}

set blocks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] && [llength [get_lib_cells -quiet */$master]] == 0} {
        if {![info exists macro_power($master,[lindex $needed($load) 0])]} {
            report FAIL read "macro [$inst getName] ($master) has no power: give IR_MACRO_POWER"
            finish
        }
        lappend blocks $inst
    }
}

# -----------------------------------------------------------------------------
# Supply taps
# -----------------------------------------------------------------------------

# The level's supply ports are its taps: the partition's Metal5 straps, or
# the top's TopMetal2 taps from the chip ring. Each rail is fed at its port
# pins alone.
set rails {}
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type ni {POWER GROUND}} {
        continue
    }
    set taps 0
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            incr taps [llength [$bpin getBoxes]]
        }
    }
    if {$taps == 0} {
        report FAIL taps "[$net getName] has no supply tap"
        finish
    }
    lappend rails [$net getName] $type
    report INFO taps "[$net getName]: $taps tap shapes"
    must taps [list set_pdnsim_net_voltage -net [$net getName] \
        -voltage [expr {$type eq "POWER" ? $supply_v : 0.0}]]
}
if {[llength $rails] == 0} {
    report FAIL taps "no supply net in $def_file"
    finish
}

# -----------------------------------------------------------------------------
# Drop and map
# -----------------------------------------------------------------------------

# The viewer draws without a display
if {![info exists ::env(QT_QPA_PLATFORM)]} {
    set ::env(QT_QPA_PLATFORM) offscreen
}

# Worst drop in volts over the cells' supply pins, from the solver's voltage
# file, with the node's place in microns
proc worst_drop {voltage_file type} {
    set channel [open $voltage_file]
    gets $channel header
    set worst ""
    set nodes 0
    while {[gets $channel line] >= 0} {
        set fields [split $line ,]
        set voltage [lindex $fields end]
        if {![string is double -strict $voltage]} {
            close $channel
            error "unparsed line in $voltage_file: $line"
        }
        set drop [expr {$type eq "POWER" ? $::supply_v - $voltage : $voltage}]
        if {$worst eq "" || $drop > [lindex $worst 0]} {
            set worst [list $drop [lindex $fields end-2] [lindex $fields end-1]]
        }
        incr nodes
    }
    close $channel
    if {$nodes == 0} {
        error "$voltage_file holds no node"
    }
    return $worst
}

# Map of the drop on the cells' Metal1 rails, drawn by the viewer, with two
# title lines above the die, the macros' names, and marks given as x, y, text
# and the side of the text in microns
proc draw_map {rail picture titles marks} {
    file delete $picture
    lassign $::die_microns left bottom right top
    set band [expr {0.06 * ($right - $left)}]
    set lines [list \
        "gui::clear_labels" \
        "gui::fit" \
        "gui::set_display_controls {*} visible false" \
        "gui::set_display_controls {Layers/*} visible true" \
        "gui::set_display_controls {Misc/Labels} visible true" \
        "gui::set_display_controls {Misc/Scale bar} visible true" \
        "gui::set_display_controls {Heat Maps/IR Drop} visible true" \
        "gui::set_heatmap IRDrop Net $rail" \
        "gui::set_heatmap IRDrop Layer Metal1" \
        "gui::set_heatmap IRDrop ShowLegend 1" \
        "gui::set_heatmap IRDrop rebuild"]
    set y [expr {$top + 0.95 * $band}]
    foreach title $titles {
        lappend lines [list add_label -position [list $left $y] -anchor "top left" -color white -size 16 $title]
        set y [expr {$y - 0.45 * $band}]
    }
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend lines [list add_label -position [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::microns}] \
                [expr {([$box yMin] + [$box yMax]) / 2.0 / $::microns}]] -anchor center -color gray -size 11 \
                [lindex [split [string map {\\ {}} [$inst getName]] .] 0]]
        }
    }
    set offset [expr {0.01 * ($right - $left)}]
    foreach mark $marks {
        lassign $mark x y text side
        lappend lines [list add_label -position [list $x $y] -anchor center -color white -size 20 +]
        if {$side eq "left"} {
            lappend lines [list add_label -position [list [expr {$x - $offset}] [expr {$y + $offset}]] \
                -anchor "bottom right" -color white -size 14 $text]
        } else {
            lappend lines [list add_label -position [list [expr {$x + $offset}] [expr {$y - $offset}]] \
                -anchor "top left" -color white -size 14 $text]
        }
    }
    set margin [expr {0.01 * ($right - $left)}]
    lappend lines [list save_image -area [list [expr {$left - $margin}] [expr {$bottom - $margin}] \
        [expr {$right + $margin}] [expr {$top + $band}]] -resolution $::map_resolution $picture]
    set script [file join $::out_dir draw_map.tcl]
    set channel [open $script w]
    puts $channel [join $lines \n]
    close $channel
    gui::show "source [list $script]" false
    if {![file exists $picture] || [file size $picture] == 0} {
        error "no map written to $picture"
    }
}

set die [$block getDieArea]
set microns [expr {double([$block getDbUnitsPerMicron])}]
set die_microns [list [expr {[$die xMin] / $microns}] [expr {[$die yMin] / $microns}] \
    [expr {[$die xMax] / $microns}] [expr {[$die yMax] / $microns}]]
set map_resolution [expr {max(0.1, [$die dx] / $microns / 1600.0)}]

# Runs the solver on one rail for the load now set into the state's voltage
# file, and returns the worst node. The solver is built afresh each time,
# since a reused one kept the first load's currents.
proc solve_rail {state rail type} {
    set voltage_file [file join $::out_dir ${state}_$rail.csv]
    file delete $voltage_file
    analyze_power_grid -net $rail -voltage_file $voltage_file -source_type FULL
    return [worst_drop $voltage_file $type]
}

# Solves one rail and keeps the drop in percent of the supply at the judged
# scale, then draws its map
proc analyze_rail {load rail type} {
    lassign [solve_rail $load $rail $type] drop x y
    set ::drop($load,$rail) [expr {100.0 * $::load_scale * $drop / $::supply_v}]
    set ::drop_mv($load,$rail) [expr {1000.0 * $::load_scale * $drop}]

    set marks [locate $load $rail $drop $x $y]
    if {$load eq "shift_frame" || [string match bist_group* $load]} {
        set verdict [format "limit %.2f%%" $::limit_pct]
    } elseif {$load eq "func"} {
        set verdict "not judged here"
    } else {
        set verdict "not judged"
    }
    set titles [list "[$::block getName], $::state_title($load), $rail: static drop at the load" \
        [format "load %.1f mW; worst %.2f mV, %.3f%% at %.2f times the load, %s" \
            [expr {1000.0 * $::state_load($load)}] [expr {1000.0 * $drop}] \
            $::drop($load,$rail) $::load_scale $verdict]]
    draw_map $rail [file join $::out_dir [$::block getName]_${load}_$rail.png] $titles $marks
}

proc total_power {} {
    with_output_to_variable text {report_power -digits 6}
    if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]} {
        error "no total line in report_power"
    }
    return [list $total $leakage]
}

# -----------------------------------------------------------------------------
# Itemization
# -----------------------------------------------------------------------------

# Every figure given to the solver goes through set_figure. The solver adds
# the timer's own power of a cell to the figure set for it, so the figure
# passed on is the difference, which may be negative. The solver's own total
# in the log is then not the load.
set classes {sram clock register logic partition}
set item_window 250.0
set item_tile 100.0
array set cell_figure {}
array set timer_cell {}

proc set_figure {name watts} {
    set ::cell_figure($name) $watts
    set timer 0.0
    if {[info exists ::timer_cell($name)]} {
        set timer [lindex [sta::instance_power $::timer_cell($name) [sta::cmd_scene]] 3]
    }
    set_pdnsim_inst_power -inst $name -power [expr {$watts - $timer}]
}

# Cells with class and box in microns: hardened blocks, SRAMs, cells driving
# a clock, registers, and the rest as logic
proc load_cells {} {
    set registers {}
    foreach cell [all_registers -cells] {
        dict set registers [get_full_name $cell] 1
    }
    set hardened {}
    foreach inst $::blocks {
        dict set hardened [$inst getName] 1
    }
    set ::cells {}
    set ::memory_enables {}
    foreach cell [get_cells *] {
        set inst [sta::sta_to_db_inst $cell]
        set name [$inst getName]
        set class logic
        if {[dict exists $hardened $name]} {
            set class partition
        } elseif {[[$inst getMaster] isBlock]} {
            set class sram
            lappend ::memory_enables {*}[get_pins -quiet -of_objects $cell -filter "name =~ *MEN"]
        } else {
            foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
                if {[sta::is_clock $pin]} {
                    set class clock
                    break
                }
            }
            if {$class eq "logic" && [dict exists $registers [get_full_name $cell]]} {
                set class register
            }
        }
        if {$class ne "partition"} {
            set ::timer_cell($name) $cell
        }
        set box [$inst getBBox]
        lappend ::cells [list $cell $name $class [expr {[$box xMin] / $::microns}] [expr {[$box yMin] / $::microns}] \
            [expr {[$box xMax] / $::microns}] [expr {[$box yMax] / $::microns}]]
    }
}

# Prints the load now set by class, keeps each cell's load for the place
# report, and finds the tile of the die that draws the most
proc itemize {state} {
    # The timer's figures for single cells, and the solver's, agree with its
    # total only once a power report has run
    total_power
    set scene [sta::cmd_scene]
    foreach class $::classes {
        set sum($class) 0.0
    }
    set memory_internal 0.0
    set memory_leakage 0.0
    array set tiles {}
    set ::load_watts {}
    foreach record $::cells {
        lassign $record cell name class left bottom right top
        lassign [sta::instance_power $cell $scene] internal switching leakage total
        set watts $total
        if {[info exists ::cell_figure($name)]} {
            set watts $::cell_figure($name)
        }
        set sum($class) [expr {$sum($class) + $watts}]
        if {$class eq "sram"} {
            set memory_internal [expr {$memory_internal + $internal}]
            set memory_leakage [expr {$memory_leakage + $leakage}]
        }
        lappend ::load_watts $watts

        # Tiles share a cell's load by area
        set area [expr {max(1e-6, ($right - $left) * ($top - $bottom))}]
        for {set column [expr {int($left / $::item_tile)}]} {$column * $::item_tile < $right} {incr column} {
            for {set row [expr {int($bottom / $::item_tile)}]} {$row * $::item_tile < $top} {incr row} {
                set width [expr {min($right, ($column + 1) * $::item_tile) - max($left, $column * $::item_tile)}]
                set height [expr {min($top, ($row + 1) * $::item_tile) - max($bottom, $row * $::item_tile)}]
                set share [expr {$watts * max($width, 0.0) * max($height, 0.0) / $area}]
                if {[info exists tiles($column,$row)]} {
                    set tiles($column,$row) [expr {$tiles($column,$row) + $share}]
                } else {
                    set tiles($column,$row) $share
                }
            }
        }
    }

    set ::peak {0 0 0.0}
    foreach {tile watts} [array get tiles] {
        if {$watts > [lindex $::peak 2]} {
            lassign [split $tile ,] column row
            set ::peak [list [expr {($column + 0.5) * $::item_tile}] [expr {($row + 0.5) * $::item_tile}] $watts]
        }
    }

    set load 0.0
    foreach class $::classes {
        set load [expr {$load + $sum($class)}]
    }
    set ::state_load($state) $load
    report INFO "$state load" [format "%.3f mW" [expr {1000.0 * $load}]]
    foreach class $::classes {
        set figures [format "%8.3f mW" [expr {1000.0 * $sum($class)}]]
        if {$class eq "sram" && [llength $::memory_enables] > 0} {
            set duty 0.0
            foreach pin $::memory_enables {
                set duty [expr {$duty + [lindex [get_property $pin activity] 1]}]
            }
            append figures [format "; internal %.3f mW, leakage %.4f mW, enables high %.0f%% of the time" \
                [expr {1000.0 * $memory_internal}] [expr {1000.0 * $memory_leakage}] \
                [expr {100.0 * $duty / [llength $::memory_enables]}]]
        }
        report INFO "$state $class" $figures
    }
}

# Load near the worst node by class, largest first, and the densest
# tile's distance from it; returns the map's marks
proc locate {state rail drop x y} {
    foreach class $::classes {
        set near($class) 0.0
    }
    set window_left [expr {$x - $::item_window}]
    set window_right [expr {$x + $::item_window}]
    set window_bottom [expr {$y - $::item_window}]
    set window_top [expr {$y + $::item_window}]
    foreach record $::cells watts $::load_watts {
        lassign $record cell name class left bottom right top
        set width [expr {min($right, $window_right) - max($left, $window_left)}]
        set height [expr {min($top, $window_top) - max($bottom, $window_bottom)}]
        if {$width > 0 && $height > 0} {
            set area [expr {max(1e-6, ($right - $left) * ($top - $bottom))}]
            set near($class) [expr {$near($class) + $watts * $width * $height / $area}]
        }
    }
    set total 0.0
    set order {}
    foreach class $::classes {
        set total [expr {$total + $near($class)}]
        lappend order [list $class $near($class)]
    }
    set parts [lmap item [lsort -real -decreasing -index 1 $order] {
        format "%s %.3f" [lindex $item 0] [expr {1000.0 * [lindex $item 1]}]
    }]
    lassign $::peak peak_x peak_y peak_watts
    report INFO "$state $rail" [format "worst %.2f mV at the load at (%.0f, %.0f) um; within %.0f um %.3f mW: %s;\
        densest %.0f um tile at (%.0f, %.0f) um draws %.3f mW, %.0f um away" \
        [expr {1000.0 * $drop}] $x $y $::item_window [expr {1000.0 * $total}] [join $parts {, }] \
        $::item_tile $peak_x $peak_y [expr {1000.0 * $peak_watts}] [expr {hypot($peak_x - $x, $peak_y - $y)}]]
    return [list [list $x $y [format "worst %.2f mV" [expr {1000.0 * $drop}]] left] \
        [list $peak_x $peak_y [format "densest tile %.2f mW" [expr {1000.0 * $peak_watts}]] right]]
}

# -----------------------------------------------------------------------------
# Constraints of the load's mode
# -----------------------------------------------------------------------------

set ::env(SIGNOFF_MODE) $load
set ::SIGNOFF_MODE $load
set ::clock_tree_built 1
must sdc [list read_sdc $sdc_file]
set_propagated_clock [all_clocks]
sta::update_generated_clks

# Clocks reaching the pins of a hardened block
proc block_clocks {inst} {
    set found {}
    foreach pin [get_pins -quiet [$inst getName]/*] {
        foreach clock [get_property $pin clocks] {
            lappend found [get_name $clock]
        }
    }
    return [lsort -unique $found]
}

# Output pins of the registers that each clock reaches, by the clocks at
# their clock pins, since all_registers -clock here returned every register
set register_outputs {}
set register_clock_pins {}
foreach pin [all_registers -clock_pins] {
    set outputs [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
    foreach clock [get_property $pin clocks] {
        dict lappend register_outputs [get_name $clock] {*}$outputs
        dict lappend register_clock_pins [get_name $clock] $pin
    }
}

proc register_outputs {clock} {
    if {[dict exists $::register_outputs [get_name $clock]]} {
        return [dict get $::register_outputs [get_name $clock]]
    }
    return {}
}

set power_file [file join $out_dir power_$load.txt]
file delete $power_file

must classes load_cells

# -----------------------------------------------------------------------------
# Shift load
# -----------------------------------------------------------------------------

# Each root pulses once a frame (20 MHz), and roots with the same rising edge
# shift together in one phase of the stagger. The faster tester clock runs
# the phase sequencer and keeps running. A scan load lasts about 640 frames,
# far longer than the grid's time constant, so the judged load is the mean
# over a frame in which every root pulses once. The stagger moves the peak
# within the frame and leaves that mean unchanged.
if {$load eq "shift"} {
    set frame 0.0
    foreach clock [all_clocks] {
        set frame [expr {max($frame, [$clock period])}]
    }
    set phases {}
    foreach clock [all_clocks] {
        if {abs([$clock period] - $frame) < 1e-12} {
            dict lappend phases [format %.3f [expr {1e9 * [lindex [$clock waveform] 0]}]] $clock
        }
    }
    if {[dict size $phases] == 0} {
        report FAIL shift "no shift root in the shift mode's constraints"
        finish
    }
    set phases [lsort -stride 2 -real -index 0 $phases]
    report INFO shift [format "%d phases, one pulse a root every %.1f ns" [dict size $phases] [expr {1e9 * $frame}]]

    # Net of a pin. A port's own pin gives no net to get_nets, so its net is
    # taken from the layout.
    proc pin_net {pin} {
        if {[$pin is_top_level_port]} {
            set bterm [$::block findBTerm [get_full_name $pin]]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                error "port [get_full_name $pin] has no net in the layout"
            }
            return [get_nets [[$bterm getNet] getName]]
        }
        return [get_nets -quiet -of_objects $pin]
    }

    # Cells that a root clocks: the buffers and gates of its tree, and the
    # registers and macros at its leaves
    proc clock_network {clock} {
        set found {}
        set frontier [get_property $clock sources]
        while {[llength $frontier] > 0} {
            set pin [lindex $frontier end]
            set frontier [lrange $frontier 0 end-1]
            foreach load [get_pins -quiet -of_objects [pin_net $pin] -filter "direction == input"] {
                set cell [get_cells -of_objects $load]
                set name [get_full_name $cell]
                if {[dict exists $found $name]} {
                    continue
                }
                dict set found $name $cell
                foreach out [get_pins -quiet -of_objects $cell -filter "direction == output"] {
                    if {[sta::is_clock $out]} {
                        lappend frontier $out
                    }
                }
            }
        }
        return [dict values $found]
    }

    # The given roots shift and every other root stands still (all of them in
    # the frame, one phase's alone for information). A shifting flop toggles
    # once a frame, as with an alternating pattern, and the logic behind it
    # follows by propagation. The rate is given as a density per ns, since
    # set_power_activity -activity divides by the fastest clock's period (the
    # tester clock) whatever -clock names. The clock pins behind a shifting
    # root see its one pulse a frame, where the timer would give them the
    # tester clock's rate. A stopped root keeps its clock in the timer, whose
    # power model of a clock gate crashes without one, so each cell that it
    # clocks is given its leakage alone instead.
    proc set_phase {clocks} {
        set names [lmap clock $clocks {get_name $clock}]
        foreach other [dict values $::phases] {
            foreach clock $other {
                set registers [register_outputs $clock]
                if {[llength $registers] == 0} {
                    continue
                }
                if {$clock in $clocks} {
                    set_power_activity -pins $registers -density [expr {1.0 / (1e9 * $::frame)}] -duty 0.5
                } else {
                    set_power_activity -pins $registers -density 0.0 -duty 0.0
                }
            }
        }

        foreach clock $clocks {
            lassign [$clock waveform] rise fall
            set_power_activity -pins $::clock_pins([get_name $clock]) -density [expr {2.0 / (1e9 * $::frame)}] \
                -duty [expr {($fall - $rise) / [$clock period]}]
        }

        set scene [sta::cmd_scene]
        total_power
        set power [lindex [sta::design_power $scene] 3]
        foreach other [dict values $::phases] {
            foreach clock $other {
                foreach cell $::network([get_name $clock]) {
                    lassign [sta::instance_power $cell $scene] internal switching leakage total
                    set held [expr {$clock in $clocks ? $total : $leakage}]
                    set power [expr {$power - $total + $held}]
                    set_figure [[sta::sta_to_db_inst $cell] getName] $held
                }
            }
        }

        foreach inst $::blocks {
            set figure idle
            foreach clock [block_clocks $inst] {
                if {$clock in $names} {
                    set figure shift
                }
            }
            set block_power $::macro_power([[$inst getMaster] getName],$figure)
            set_figure [$inst getName] $block_power
            set power [expr {$power + $block_power}]
        }
        return [list $names $power]
    }

    # Rates that the power model gives a phase: toggles of the shifting flops
    # and edges at their clock pins in a frame, and the level at which it
    # holds each port that the mode sets by case analysis. Macro outputs
    # among the registers' outputs keep the timer's own activity and are
    # left out.
    proc report_rates {state clocks} {
        set toggles {}
        set edges {}
        foreach clock $clocks {
            foreach pin [register_outputs $clock] {
                set activity [get_property $pin activity]
                if {[lindex $activity 2] eq "user" && [llength $toggles] < 200} {
                    lappend toggles [lindex $activity 0]
                }
            }
            if {[dict exists $::register_clock_pins [get_name $clock]]} {
                foreach pin [lrange [dict get $::register_clock_pins [get_name $clock]] 0 199] {
                    lappend edges [lindex [get_property $pin activity] 0]
                }
            }
        }
        if {[llength $toggles] == 0} {
            set flops "no register of the phase's roots in this level"
        } else {
            set flops [format "flops toggle %.2f times and their clock pins see %.2f edges a frame" \
                [expr {[tcl::mathop::+ {*}$toggles] / [llength $toggles] * $::frame}] \
                [expr {[tcl::mathop::+ 0.0 {*}$edges] / max(1, [llength $edges]) * $::frame}]]
        }
        set held {}
        foreach port [all_inputs] {
            set level [sta::pin_sim_logic_value [sta::get_port_pin $port]]
            if {$level in {0 1}} {
                lappend held [format "%s %s as %.2f" [get_name $port] $level [lindex [get_property $port activity] 1]]
            }
        }
        report INFO "$state rates" "$flops; case ports in the power model:\
            [expr {[llength $held] ? [join $held {, }] : "none"}]"
    }

    # Shift power of a root in the load now set: its cells above their
    # leakage, and the partitions that it clocks above their idle figure
    proc shift_power {clock} {
        set scene [sta::cmd_scene]
        set hardened [lmap inst $::blocks {$inst getName}]
        set watts 0.0
        foreach cell $::network([get_name $clock]) {
            set name [[sta::sta_to_db_inst $cell] getName]
            if {$name in $hardened} {
                continue
            }
            lassign [sta::instance_power $cell $scene] internal switching leakage total
            if {[info exists ::cell_figure($name)]} {
                set total $::cell_figure($name)
            }
            set watts [expr {$watts + $total - $leakage}]
        }
        foreach inst $::blocks {
            if {[get_name $clock] in [block_clocks $inst]} {
                set idle $::macro_power([[$inst getMaster] getName],idle)
                set watts [expr {$watts + $::cell_figure([$inst getName]) - $idle}]
            }
        }
        return $watts
    }

    # Worst drop of a phase's window, node by node from the voltage files of
    # the phase and of the stopped load, kept in percent at the judged scale
    proc window_drop {phase rail type} {
        set phase_file [file join $::out_dir shift_phase${phase}_$rail.csv]
        set stopped_file [file join $::out_dir shift_stopped_$rail.csv]
        set phase_channel [open $phase_file]
        set stopped_channel [open $stopped_file]
        gets $phase_channel header
        gets $stopped_channel header
        set worst 0.0
        while {[gets $phase_channel line] >= 0} {
            if {[gets $stopped_channel other] < 0} {
                error "$stopped_file has fewer nodes than $phase_file"
            }
            set fields [split $line ,]
            set other_fields [split $other ,]
            if {[lrange $fields 0 end-1] ne [lrange $other_fields 0 end-1]} {
                error "nodes of $phase_file and $stopped_file differ: $line"
            }
            set voltage [expr {$::windows * [lindex $fields end] - ($::windows - 1.0) * [lindex $other_fields end]}]
            set drop [expr {$type eq "POWER" ? $::supply_v - $voltage : $voltage}]
            set worst [expr {max($worst, $drop)}]
        }
        if {[gets $stopped_channel other] >= 0} {
            error "$stopped_file has more nodes than $phase_file"
        }
        close $phase_channel
        close $stopped_channel
        set ::window_drop($phase,$rail) [expr {100.0 * $::load_scale * $worst / $::supply_v}]
    }

    # The clock pins behind each root include its own output
    set roots [concat {*}[dict values $phases]]
    foreach clock $roots {
        must network {set clocked [clock_network $clock]}
        set network([get_name $clock]) $clocked
        set pins [get_property $clock sources]
        foreach cell $clocked {
            foreach pin [get_pins -quiet -of_objects $cell] {
                if {[sta::is_clock $pin]} {
                    lappend pins $pin
                }
            }
        }
        set clock_pins([get_name $clock]) $pins
    }
    # The power model takes an input's duty for its level, so the ports that
    # the mode holds by case analysis (test_mode and scan_en in shift) keep
    # that level. At duty 0 the SRAMs' hold-off and the scan muxes stood in
    # their functional position: the SRAMs drew 44 mW of a 176 mW load, with
    # their enables high half of the time.
    set_power_activity -input -density 0.0 -duty 0.0
    foreach port [all_inputs] {
        set level [sta::pin_sim_logic_value [sta::get_port_pin_error port $port]]
        if {$level in {0 1}} {
            set_power_activity -input_ports $port -density 0.0 -duty $level
        }
    }

    # Frame mean
    set frame_roots $roots
    must power {lassign [set_phase $frame_roots] frame_names frame_power}
    set state_title(shift_frame) [format "shift, mean of a %.0f ns frame (%s)" [expr {1e9 * $frame}] \
        [join $frame_names {, }]]
    must itemize {itemize shift_frame}
    must itemize [list report_rates shift_frame $roots]
    must roots {
        total_power
        foreach clock $roots {
            set root_power([get_name $clock]) [shift_power $clock]
        }
    }
    foreach {rail type} $rails {
        must shift_frame [list analyze_rail shift_frame $rail $type]
    }

    # Phases, for information
    set index 0
    dict for {rise clocks} $phases {
        set name shift_phase$index
        must power {lassign [set_phase $clocks] names($index) power($index)}
        set state_title($name) "shift phase $index alone ([join $names($index) {, }])"
        must itemize [list itemize $name]
        foreach {rail type} $rails {
            must $name [list analyze_rail $name $rail $type]
        }
        incr index
    }

    # Phase windows, for information. A phase spends a frame's switching in
    # its own window, so a window draws the stopped load plus the phase's
    # switching scaled by frame over window. The grid is linear, so the same
    # sum of the phase's and the stopped load's node voltages gives its drop.
    if {$index > 1} {
        set rises [lsort -real [dict keys $phases]]
        set window [expr {1e9 * $frame - [lindex $rises end] + [lindex $rises 0]}]
        foreach earlier [lrange $rises 0 end-1] later [lrange $rises 1 end] {
            set window [expr {min($window, $later - $earlier)}]
        }
        set windows [expr {1e9 * $frame / $window}]
        must power {lassign [set_phase {}] stopped_names stopped_power}
        foreach {rail type} $rails {
            must shift_stopped [list solve_rail shift_stopped $rail $type]
        }
        for {set phase 0} {$phase < $index} {incr phase} {
            foreach {rail type} $rails {
                must shift_window [list window_drop $phase $rail $type]
            }
        }
    }

    must power {lassign [total_power] total leakage}

    for {set phase 0} {$phase < $index} {incr phase} {
        set name shift_phase$phase
        report INFO $name [format "roots %s: %.3f mW; %s at %.2f times the load, not judged" \
            [join $names($phase) {, }] [expr {1000.0 * $power($phase)}] \
            [join [lmap {rail type} $rails {format "%s %.3f%%" $rail $drop($name,$rail)}] {, }] $load_scale]
    }
    if {$index > 1} {
        report INFO shift_stopped [format "every root stopped: %.3f mW, drawn in every window" \
            [expr {1000.0 * $stopped_power}]]
        for {set phase 0} {$phase < $index} {incr phase} {
            set watts [expr {$windows * $power($phase) - ($windows - 1.0) * $stopped_power}]
            report INFO shift_window$phase [format "roots %s: about %.1f mW in its %.1f ns window; %s at %.2f times\
                the load, a static estimate of the peak, not judged" \
                [join $names($phase) {, }] [expr {1000.0 * $watts}] $window \
                [join [lmap {rail type} $rails {format "%s %.3f%%" $rail $window_drop($phase,$rail)}] {, }] \
                $load_scale]
        }
    }
    report INFO shift_frame [format "roots %s: %.3f mW; %s at %.2f times the load" \
        [join $frame_names {, }] [expr {1000.0 * $frame_power}] \
        [join [lmap {rail type} $rails {format "%s %.3f%%" $rail $drop(shift_frame,$rail)}] {, }] $load_scale]

    # Every root must draw shift power in the frame, so that no root or
    # partition is left stopped in the judged load
    foreach clock $roots {
        set root [get_name $clock]
        if {$root_power($root) > 1e-9} {
            report PASS "shift root" [format "%s draws %.3f mW of shift power in the frame" $root \
                [expr {1000.0 * $root_power($root)}]]
        } else {
            report FAIL "shift root" "$root draws no shift power in the frame"
        }
    }

    foreach {rail type} $rails {
        report [expr {$drop(shift_frame,$rail) <= $limit_pct ? "PASS" : "FAIL"}] "shift $rail" \
            [format "%.3f%% (%.2f mV) at %.2f times the frame mean of %.1f mW, limit %.2f%% (%.2f%% at the load)" \
                $drop(shift_frame,$rail) $drop_mv(shift_frame,$rail) $load_scale [expr {1000.0 * $frame_power}] \
                $limit_pct [expr {$limit_pct / $load_scale}]]
    }

    set channel [open $power_file w]
    puts $channel "# Written by tests/ir_shift.tcl from [file tail $def_file]"
    puts $channel [format "shift %.6e" $frame_power]
    puts $channel [format "idle  %.6e" $leakage]
    close $channel
}

# -----------------------------------------------------------------------------
# BIST load
# -----------------------------------------------------------------------------

# The BIST tests the banks in groups of four (banks 4q to 4q + 3) with one
# access a core cycle. Each SRAM of the group under test is taken to write
# in every cycle on its BIST port, since a write costs more than a read in
# the Liberty, and the timer prices it from there. The group's bank logic and
# the BIST controller toggle in half of their cycles, every clock tree runs,
# the other registers and the inputs hold still, and each partition takes
# its traffic figure. This is an estimate of the load, not a workload run.
if {$load eq "bist"} {
    set group_banks 4
    set srams {}
    set banks {}
    set active {}
    set controller {}
    foreach record $cells {
        lassign $record cell name class
        set plain [string map {\\ {}} $name]
        if {[regexp {^g_bank\[([0-9]+)\]\.u_bank\.} $plain -> bank]} {
            set group [expr {$bank / $group_banks}]
            if {$class eq "sram"} {
                dict lappend srams $group $cell
                dict lappend banks $group $bank
            } elseif {$class eq "register"} {
                dict lappend active $group $cell
            }
        } elseif {$class eq "register" && [string match u_mbist.* $plain]} {
            lappend controller $cell
        }
    }
    set groups [lsort -integer [dict keys $srams]]
    if {[llength $groups] == 0 || [llength $controller] == 0} {
        report FAIL read "no bank SRAM or BIST controller register in [file tail $def_file]"
        finish
    }
    foreach group $groups {
        set count [expr {[dict exists $active $group] ? [llength [dict get $active $group]] : 0}]
        if {[llength [dict get $srams $group]] != $group_banks || $count == 0} {
            report FAIL read "BIST group $group has [llength [dict get $srams $group]] SRAMs\
                and $count registers, not $group_banks SRAMs with their bank logic"
            finish
        }
    }

    # Output pins of each toggling register with its density per ns, from
    # the clock at its clock pin
    proc toggling {cells} {
        set found {}
        foreach cell $cells {
            set period 0.0
            foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
                foreach clock [get_property $pin clocks] {
                    set period [$clock period]
                }
            }
            set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
            if {$period > 0.0 && [llength $outputs] > 0} {
                lappend found [list $outputs [expr {0.5 / (1e9 * $period)}] $period]
            }
        }
        return $found
    }
    must rates {set controller_rates [toggling $controller]}
    foreach group $groups {
        must rates {set group_rates($group) [toggling [dict get $active $group]]}
    }

    proc sram_pins {cell names duty} {
        foreach name $names {
            set pins [get_pins -quiet -of_objects $cell -filter "name == $name"]
            if {[llength $pins] != 1} {
                error "[get_full_name $cell] has no pin $name"
            }
            set_power_activity -pins $pins -density 0.0 -duty $duty
        }
    }

    # Ports hold still at the mode's case levels, and the registers' reset
    # and set pins are held inactive, since the idle registers' outputs
    # include the reset synchronizers' and would otherwise hold every
    # register in reset in the power model.
    set_power_activity -input -density 0.0 -duty 0.0
    foreach port [all_inputs] {
        set level [sta::pin_sim_logic_value [sta::get_port_pin_error port $port]]
        if {$level in {0 1}} {
            set_power_activity -input_ports $port -density 0.0 -duty $level
        }
    }
    set resets [get_pins -quiet -of_objects [all_registers -cells] -filter "name =~ *SET_B"]
    if {[llength $resets] > 0} {
        set_power_activity -pins $resets -density 0.0 -duty 1.0
    }
    foreach inst $blocks {
        set_figure [$inst getName] $macro_power([[$inst getMaster] getName],func)
    }

    proc set_group {group} {
        foreach clock [all_clocks] {
            set registers [register_outputs $clock]
            if {[llength $registers] > 0} {
                set_power_activity -pins $registers -density 0.0 -duty 0.0
            }
        }
        foreach item [concat $::group_rates($group) $::controller_rates] {
            lassign $item pins density
            set_power_activity -pins $pins -density $density -duty 0.5
        }
        dict for {other cells} $::srams {
            foreach cell $cells {
                sram_pins $cell {A_BIST_EN B_BIST_EN} 1.0
                sram_pins $cell {A_BIST_MEN A_BIST_WEN} [expr {$other == $group ? 1.0 : 0.0}]
                sram_pins $cell {A_MEN A_WEN B_MEN B_REN B_BIST_MEN B_BIST_REN} 0.0
            }
        }
    }

    # Rates that the power model gives a group: its SRAMs' figures and the
    # toggles a cycle of the registers set toggling
    proc report_bist_rates {state group} {
        set scene [sta::cmd_scene]
        total_power
        set tested 0.0
        set others 0.0
        dict for {other cells} $::srams {
            foreach cell $cells {
                set watts [lindex [sta::instance_power $cell $scene] 3]
                if {$other == $group} {
                    set tested [expr {$tested + $watts}]
                } else {
                    set others [expr {$others + $watts}]
                }
            }
        }
        set toggles {}
        foreach item [concat $::group_rates($group) $::controller_rates] {
            lassign $item pins density period
            lappend toggles [expr {[lindex [get_property [lindex $pins 0] activity] 0] * $period}]
        }
        set tested_count [llength [dict get $::srams $group]]
        set other_count [expr {[llength [concat {*}[dict values $::srams]]] - $tested_count}]
        report INFO "$state rates" [format "SRAMs under test %.3f mW each, other SRAMs %.4f mW each;\
            %d registers toggle %.2f times a cycle" \
            [expr {1000.0 * $tested / $tested_count}] [expr {1000.0 * $others / max(1, $other_count)}] \
            [llength $toggles] [expr {[tcl::mathop::+ 0.0 {*}$toggles] / max(1, [llength $toggles])}]]
    }

    foreach group $groups {
        set name bist_group$group
        must power [list set_group $group]
        set bank_list [lsort -integer [dict get $banks $group]]
        set state_title($name) [format "BIST group %d (banks %d to %d)" $group [lindex $bank_list 0] \
            [lindex $bank_list end]]
        must itemize [list itemize $name]
        must rates [list report_bist_rates $name $group]
        foreach {rail type} $rails {
            must $name [list analyze_rail $name $rail $type]
        }
    }

    foreach group $groups {
        set name bist_group$group
        set bank_list [lsort -integer [dict get $banks $group]]
        report INFO $name [format "banks %s: %.3f mW; %s" [join $bank_list {, }] \
            [expr {1000.0 * $state_load($name)}] \
            [join [lmap {rail type} $rails {format "%s %.3f%%" $rail $drop($name,$rail)}] {, }]]
    }

    foreach {rail type} $rails {
        set where bist_group[lindex $groups 0]
        foreach group $groups {
            if {$drop(bist_group$group,$rail) > $drop($where,$rail)} {
                set where bist_group$group
            }
        }
        report [expr {$drop($where,$rail) <= $limit_pct ? "PASS" : "FAIL"}] "bist $rail" \
            [format "%.3f%% (%.2f mV) at %.2f times the load in %s, limit %.2f%%" \
                $drop($where,$rail) $drop_mv($where,$rail) $load_scale $where $limit_pct]
    }
}

# -----------------------------------------------------------------------------
# Functional load
# -----------------------------------------------------------------------------

# Drawn for the hand-off and not judged here, since sign-off's own drop check
# judges the functional workload. Where sign-off's table of instance power
# for the workload is given, each instance draws its figure from it.
# Otherwise every register toggles in half of its clock's cycles, as
# scrambled data does.
if {$load eq "func"} {
    set block_power 0.0
    foreach inst $blocks {
        set watts $macro_power([[$inst getMaster] getName],func)
        set_figure [$inst getName] $watts
        set block_power [expr {$block_power + $watts}]
    }

    set table [optional IR_FUNC_INSTANCES]
    if {$table ne ""} {
        # Hardened blocks keep their own run's figure
        array set db_name {}
        foreach inst [$block getInsts] {
            set db_name([string map {\\ {}} [$inst getName]]) [$inst getName]
        }
        foreach inst $blocks {
            set db_name([string map {\\ {}} [$inst getName]]) ""
        }
        set channel [open [readable $table IR_FUNC_INSTANCES]]
        gets $channel header
        if {[lrange [split $header \t] 0 1] ne {instance cell} || [lindex [split $header \t] end] ne "total_w"} {
            report FAIL read "IR_FUNC_INSTANCES $table: header is not instance, cell, ..., total_w"
            finish
        }
        total_power
        set matched 0
        set unmatched 0
        set table_power 0.0
        while {[gets $channel line] >= 0} {
            set fields [split $line \t]
            set name [string map {\\ {}} [lindex $fields 0]]
            set watts [lindex $fields end]
            if {![string is double -strict $watts]} {
                report FAIL read "IR_FUNC_INSTANCES: unparsed line: $line"
                finish
            }
            if {![info exists db_name($name)]} {
                incr unmatched
                continue
            }
            incr matched
            if {$db_name($name) eq ""} {
                continue
            }
            set_figure $db_name($name) $watts
            set table_power [expr {$table_power + $watts}]
        }
        close $channel
        if {$unmatched > 0 || $matched == 0} {
            report FAIL read "IR_FUNC_INSTANCES: $unmatched of [expr {$matched + $unmatched}]\
                instances are not in [file tail $def_file]"
            finish
        }
        set source "workload power of $matched instances"
    } else {
        set_power_activity -input -activity 0.5 -duty 0.5
        foreach clock [all_clocks] {
            set registers [register_outputs $clock]
            if {[llength $registers] > 0} {
                set_power_activity -pins $registers -activity 0.5 -duty 0.5 -clock $clock
            }
        }
        set source "registers toggling in half of their cycles"
    }

    if {$table ne ""} {
        set power [expr {$table_power + $block_power}]
    } else {
        must power {lassign [total_power] power leakage}
        set power [expr {$power + $block_power}]
    }
    set state_title(func) "traffic (func)"
    must itemize {itemize func}
    foreach {rail type} $rails {
        must func [list analyze_rail func $rail $type]
    }
    report INFO func [format "%s: %.3f mW; %s (judged by sign-off)" $source [expr {1000.0 * $power}] \
        [join [lmap {rail type} $rails {format "%s %.3f%%" $rail $drop(func,$rail)}] {, }]]

    set channel [open $power_file w]
    puts $channel "# Written by tests/ir_shift.tcl from [file tail $def_file]"
    puts $channel [format "func  %.6e" $power]
    close $channel
}

report INFO maps "[join [lsort [glob -nocomplain -directory $out_dir [$block getName]_${load}*.png]] {, }]"
finish
