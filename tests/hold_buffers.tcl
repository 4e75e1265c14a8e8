# =============================================================================
# hold_buffers.tcl
# Hold-buffer area of a level against its cell area
# =============================================================================

# Hold repair in the flow names every buffer that it inserts hold<N>, and
# only hold repair uses that name, so the hold buffers are found by it. With
# HOLD_REFERENCE (the level's DEF before the clock tree, where hold repair
# starts), every buffer, inverter or delay cell added since then must also
# carry a name that the flow gives to one of its other insertions (clock
# tree, design and setup repair) or drive a clock net. One with any other
# name fails the check, since it may be a hold buffer inserted under another
# name. A hold-named
# cell that the reference already holds is a design cell and is not counted.

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

set ::failures 0

proc report {status check figure} {
    if {$status ne "PASS" && $status ne "INFO"} {
        set status FAIL
        incr ::failures
    }
    puts [format "%-4s  %-12s %s" $status $check $figure]
}

proc finish {} {
    set status [expr {$::failures == 0 ? "PASS" : "FAIL"}]
    puts [format "%-4s  %-12s %d failed" $status total $::failures]
    exit [expr {$::failures == 0 ? 0 : 1}]
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        report FAIL read "$name is not set"
        finish
    }
    return $::env($name)
}

proc readable {path what} {
    if {![file readable $path]} {
        report FAIL read "$what: cannot read $path"
        finish
    }
    return $path
}

# -----------------------------------------------------------------------------
# Limit and names
# -----------------------------------------------------------------------------

set limit_pct 2.0

source [file join [file dirname [file normalize [info script]]] .. flow common spare_rule.tcl]

set hold_pattern {^hold[0-9]+$}

# Names of the flow's other insertions: clock tree, design repair, setup
# repair, and the hold ECO's buffers that split long wires (eco_wire_split
# before its route, eco_slew_split in its second pass). Fill, tap and
# antenna cells are told by their LEF class instead.
set other_patterns {
    {^clkbuf_}      {^clkload[0-9]+$}
    {^fanout[0-9]+$} {^load_slew[0-9]+$} {^max_length[0-9]+$} {^max_cap[0-9]+$}
    {^wire[0-9]+$}  {^input[0-9]+$}    {^output[0-9]+$}
    {^rebuffer[0-9]+$} {^split[0-9]+$} {^clone[0-9]+$}  {^gate_clone[0-9]+$}
    {^remap[0-9]+$}
    {^eco_wire_split_[0-9]+$} {^eco_slew_split_[0-9]+$}
}

# Cells that hold repair can insert
set buffer_masters {^sg13g2_(buf|dlygate|inv)}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[regexp $pattern $name]} {
            return 1
        }
    }
    return 0
}

# DEF escapes brackets and some other characters in names
proc plain_name {name} {
    return [string map {\\ {}} $name]
}

proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

set def_file [readable [setting HOLD_DEF] HOLD_DEF]
set lef_files [setting HOLD_LEFS]
foreach lef $lef_files {
    readable $lef LEF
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
set dbu   [$block getDbUnitsPerMicron]

proc area_um2 {master} {
    return [expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}]
}

# Fill, decap and tap cells carry no logic. Macros and hardened partitions
# are left out of the standard-cell area.
proc cell_kind {master} {
    set type [$master getType]
    if {[$master isBlock] || [string match BLOCK* $type] || [string match PAD* $type]} {
        return macro
    }
    if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} {
        return physical
    }
    if {$type eq "CORE_ANTENNACELL"} {
        return antenna
    }
    if {[string match CORE* $type]} {
        return logic
    }
    return other
}

# -----------------------------------------------------------------------------
# Fault copy
# -----------------------------------------------------------------------------

# With HOLD_FAULT_DEF set, the script writes a copy of the DEF with unplaced
# hold-named delay cells worth 3% of the standard-cell area, then stops.
if {[info exists ::env(HOLD_FAULT_DEF)] && $::env(HOLD_FAULT_DEF) ne ""} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[cell_kind $master] in {logic antenna}} {
            set area [expr {$area + [area_um2 $master]}]
        }
    }
    set delay [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
    if {$delay eq "NULL"} {
        puts stderr "hold_buffers.tcl: no delay cell sg13g2_dlygate4sd3_1 in the LEFs"
        exit 1
    }
    set count [expr {int(ceil(0.03 * $area / [area_um2 $delay]))}]
    for {set index 0} {$index < $count} {incr index} {
        odb::dbInst_create $block $delay "hold[expr {900000 + $index}]"
    }
    write_def $::env(HOLD_FAULT_DEF)
    puts "Wrote $::env(HOLD_FAULT_DEF) with $count added hold cells"
    exit 0
}

# With HOLD_FAULT_SPARE_DEF set, every unused spare buffer, inverter and
# delay cell is put in use as a pad in front of one load of a signal net in
# a copy of the DEF, as a later fix would, and the script stops
if {[info exists ::env(HOLD_FAULT_SPARE_DEF)] && $::env(HOLD_FAULT_SPARE_DEF) ne ""} {
    set signal_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && ![string match spare_* [$net getName]]
            && [llength [$net getITerms]] >= 2 && [llength [$net getBTerms]] == 0} {
            lappend signal_nets $net
        }
        if {[llength $signal_nets] >= 5000} {
            break
        }
    }
    set padded 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match spare_* [plain_name [$inst getName]]] || ![regexp $buffer_masters [$master getName]]} {
            continue
        }
        set net [lindex $signal_nets [expr {$padded % [llength $signal_nets]}]]
        set load ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set load $iterm
            }
        }
        set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
        set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
        set pad_net [odb::dbNet_create $block "spare_pad_$padded"]
        $input disconnect
        $input connect $net
        $load disconnect
        $load connect $pad_net
        $output connect $pad_net
        incr padded
    }
    write_def $::env(HOLD_FAULT_SPARE_DEF)
    puts "Wrote $::env(HOLD_FAULT_SPARE_DEF) with $padded spare cells in use as pads"
    exit 0
}

# With HOLD_FAULT_SPARE_CHAIN_DEF set, the buffers, inverters and delay
# cells of every spare group are chained in a copy of the DEF from a spare
# gate's output to a spare flop's D, so that no other cell touches the
# chain, and the script stops
proc signal_pin {inst output} {
    foreach iterm [$inst getITerms] {
        if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
            return $iterm
        }
    }
    error "[$inst getName] has no signal [expr {$output ? "output" : "input"}]"
}

if {[info exists ::env(HOLD_FAULT_SPARE_CHAIN_DEF)] && $::env(HOLD_FAULT_SPARE_CHAIN_DEF) ne ""} {
    set groups [dict create]
    foreach inst [$block getInsts] {
        set group [spare_group [$inst getName]]
        if {$group ne "" && [[$inst getMaster] getName] ni $spare_tie_masters} {
            dict lappend groups $group [list [plain_name [$inst getName]] $inst]
        }
    }
    set chained 0
    dict for {group members} $groups {
        set gate ""
        set flop ""
        set pads {}
        foreach member [lsort -index 0 $members] {
            set inst [lindex $member 1]
            set master [$inst getMaster]
            if {[$master findMTerm CLK] ne "NULL"} {
                set flop [expr {$flop eq "" ? $inst : $flop}]
            } elseif {[regexp $buffer_masters [$master getName]]} {
                lappend pads $inst
            } elseif {$gate eq ""} {
                set gate $inst
            }
        }
        if {$gate eq "" || $flop eq "" || [llength $pads] == 0} {
            puts stderr "hold_buffers.tcl: group $group lacks a gate, a flop or a pad"
            exit 1
        }
        set net [odb::dbNet_create $block "spare_${group}_chain_0"]
        [signal_pin $gate 1] connect $net
        foreach pad $pads {
            set input [signal_pin $pad 0]
            $input disconnect
            $input connect $net
            set net [odb::dbNet_create $block "spare_${group}_chain_[incr chained]"]
            [signal_pin $pad 1] connect $net
        }
        set data [$flop findITerm D]
        $data disconnect
        $data connect $net
    }
    write_def $::env(HOLD_FAULT_SPARE_CHAIN_DEF)
    puts "Wrote $::env(HOLD_FAULT_SPARE_CHAIN_DEF) with $chained spare pads chained in [dict size $groups] groups"
    exit 0
}

# -----------------------------------------------------------------------------
# Reference before hold repair
# -----------------------------------------------------------------------------

# Instance names from the COMPONENTS section of the reference DEF
set reference ""
if {[info exists ::env(HOLD_REFERENCE)] && $::env(HOLD_REFERENCE) ne ""} {
    set reference [readable $::env(HOLD_REFERENCE) HOLD_REFERENCE]
}
array set before {}
if {$reference ne ""} {
    set channel [open $reference]
    set inside 0
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*COMPONENTS\s} $line]} {
            set inside 1
        } elseif {[regexp {^\s*END\s+COMPONENTS} $line]} {
            break
        } elseif {$inside && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
            set before([plain_name $name]) $master
        }
    }
    close $channel
    if {[array size before] == 0} {
        report FAIL read "HOLD_REFERENCE $reference has no components"
        finish
    }
}

report PASS read "[file tail $def_file]: [llength [$block getInsts]] instances[expr {
    $reference eq "" ? "" : ", reference [file tail $reference]: [array size before]"}]"

# -----------------------------------------------------------------------------
# Cell areas
# -----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set hold_area  0.0
set hold_count 0
set hold_masters {}
set hold_insts {}
set added_count 0
set unnamed {}
set others {}

# Spare cells count only once a later fix has put them to use, by the rule
# that the spare-cell check shares: a used spare buffer or delay cell counts
# as a hold pad
set spare_prefix spare_
set spares_idle 0
set spares_used 0

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [cell_kind $master]
    set area [area_um2 $master]
    set spare [string match $spare_prefix* [plain_name [$inst getName]]]
    if {$spare && $kind eq "logic"} {
        if {![spare_in_use $inst]} {
            incr spares_idle
            continue
        }
        incr spares_used
        set cell_area [expr {$cell_area + $area}]
        if {[regexp $buffer_masters [$master getName]]} {
            incr hold_count
            set hold_area [expr {$hold_area + $area}]
            dict incr hold_masters [$master getName]
            lappend hold_insts $inst
        }
        continue
    }
    switch $kind {
        macro {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        physical {
            continue
        }
        other {
            lappend others "[$inst getName] ([$master getName] [$master getType])"
            continue
        }
    }
    set cell_area [expr {$cell_area + $area}]
    if {$kind ne "logic"} {
        continue
    }

    set name [plain_name [$inst getName]]
    set added [expr {$reference eq "" || ![info exists before($name)]}]
    if {$reference ne "" && $added} {
        incr added_count
    }
    if {$added && [regexp $hold_pattern $name]} {
        incr hold_count
        set hold_area [expr {$hold_area + $area}]
        dict incr hold_masters [$master getName]
        lappend hold_insts $inst
    } elseif {$reference ne "" && $added && [regexp $buffer_masters [$master getName]]
              && ![matches_any $name $other_patterns] && ![drives_clock $inst]} {
        lappend unnamed "$name ([$master getName])"
    }
}

if {[llength $others] > 0} {
    report FAIL cells "[llength $others] instances of an unknown LEF class, first: [lindex $others 0]"
} elseif {$cell_area <= 0.0} {
    report FAIL cells "no standard cells found"
} else {
    report PASS cells [format "standard cells %.1f um2, macros %.1f um2 left out" $cell_area $macro_area]
}

# -----------------------------------------------------------------------------
# Added cells
# -----------------------------------------------------------------------------

if {$reference eq ""} {
    report PASS added "no reference given: hold buffers found by name alone"
} elseif {[llength $unnamed] > 0} {
    report FAIL added "[llength $unnamed] added buffers carry no name of the flow and drive no clock,\
        first: [join [lrange $unnamed 0 4] {, }]"
} else {
    report PASS added "$added_count logic cells added since the reference, every buffer among them named by the flow"
}

# -----------------------------------------------------------------------------
# Hold-buffer area
# -----------------------------------------------------------------------------

report INFO spares "$spares_idle unused spare cells left out of both terms, $spares_used in use"

# -----------------------------------------------------------------------------
# Hold cells by class and place
# -----------------------------------------------------------------------------

# Each hold cell is traced through the hold cells after it to the pins that
# it pads. The class is the kind of pin, and the place is the macro or the
# module that owns it.
array set is_hold {}
foreach inst $hold_insts {
    set is_hold($inst) 1
}

proc hold_sinks {inst} {
    set sinks {}
    set queue [list $inst]
    set seen {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue current]
        if {[dict exists $seen $current]} {
            continue
        }
        dict set seen $current 1
        foreach iterm [$current getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set net [$iterm getNet]
            foreach bterm [$net getBTerms] {
                lappend sinks [list port [$bterm getName]]
            }
            foreach load [$net getITerms] {
                set load_inst [$load getInst]
                if {$load_inst eq $current || ![$load isInputSignal]} {
                    continue
                }
                if {[info exists ::is_hold($load_inst)]} {
                    lappend queue $load_inst
                } else {
                    lappend sinks [list $load_inst [[$load getMTerm] getName]]
                }
            }
        }
    }
    return $sinks
}

proc sink_class {sink} {
    lassign $sink inst pin
    if {$inst eq "port"} {
        return [list "output port" $pin]
    }
    set master [$inst getMaster]
    set name [plain_name [$inst getName]]
    set bare_pin [regsub {\[[0-9]+\]$|_[0-9]+$} $pin ""]
    if {[$master isBlock]} {
        set kind [expr {[string match RM_* [$master getName]] ? "SRAM" : [$master getName]}]
        return [list "$kind $bare_pin" [lindex [split $name .] 0]]
    }
    if {[$master findMTerm CLK] ne "NULL"} {
        return [list "register $pin" [lindex [split $name .] 0]]
    }
    return [list "logic $pin" [lindex [split $name .] 0]]
}

set classes [dict create]
set places [dict create]
foreach inst $hold_insts {
    set sinks [hold_sinks $inst]
    if {[llength $sinks] == 0} {
        set class {unloaded {}}
    } else {
        set class [sink_class [lindex $sinks 0]]
    }
    dict update classes [lindex $class 0] entry {
        lassign [expr {[info exists entry] ? $entry : {0 0.0}}] count area
        set entry [list [expr {$count + 1}] [expr {$area + [area_um2 [$inst getMaster]]}]]
    }
    dict incr places "[lindex $class 0] at [lindex $class 1]"
}
foreach {class entry} [lsort -stride 2 -index {1 0} -integer -decreasing $classes] {
    lassign $entry count area
    report INFO hold_class [format "%-24s %5d cells %9.1f um2" $class $count $area]
}
set place_list [lsort -stride 2 -index 1 -integer -decreasing $places]
foreach {place count} [lrange $place_list 0 19] {
    report INFO hold_place [format "%-40s %5d cells" $place $count]
}

set share_pct [expr {$cell_area > 0.0 ? 100.0 * $hold_area / $cell_area : 100.0}]
set masters [join [lmap {name count} $hold_masters {string cat "$count $name"}] {, }]
if {$masters eq ""} {
    set masters none
}
report [expr {$share_pct < $limit_pct ? "PASS" : "FAIL"}] hold_area \
    [format "%d hold buffers, %.1f um2, %.3f%% of the standard-cell area (limit %.1f%%); %s" \
        $hold_count $hold_area $share_pct $limit_pct $masters]

finish
