# =============================================================================
# buffer_paths.tcl
# Worst setup path through every setup-repair buffer of a routed layout
# =============================================================================

# Reads the routed database (BUFFER_DB), the cells of both corners and a SPEF
# of the layout for each (BUFFER_SPEF_SLOW, BUFFER_SPEF_FAST, sign-off's own
# where there are any), and the level's constraints; paths are the slow
# corner's. For every instance whose name
# starts with one of BUFFER_PREFIXES it writes to BUFFER_OUT one line:
#   INSTANCE SLACK STARTPOINT ENDPOINT
# with the worst setup slack through the instance's output and the path's
# ends. The cell account (cell_account.py) reads the first two fields.

define_corners slow fast
read_liberty -corner slow $::env(SLOW_LIB_FILES)
read_liberty -corner fast $::env(FAST_LIB_FILES)
read_db $::env(BUFFER_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef -corner slow $::env(BUFFER_SPEF_SLOW)
read_spef -corner fast $::env(BUFFER_SPEF_FAST)
# BUFFER_MODE names a sign-off mode (func: scan_en held low); unset, the
# constraints are the layout flow's own
if {[info exists ::env(BUFFER_MODE)] && $::env(BUFFER_MODE) ne ""} {
    set ::env(SIGNOFF_MODE) $::env(BUFFER_MODE)
}
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(REPORT_SDC_HOOK)] && $::env(REPORT_SDC_HOOK) ne ""} {
    source $::env(REPORT_SDC_HOOK)
}

set out [open $::env(BUFFER_OUT) w]
set count 0
set untimed 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set match 0
    foreach prefix $::env(BUFFER_PREFIXES) {
        if {[string match ${prefix}* $name]} {
            set match 1
            break
        }
    }
    if {!$match} {
        continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output [[$iterm getMTerm] getName]
        }
    }
    set pin [get_pins -quiet [get_full_name [get_cells $name]]/$output]
    set path [find_timing_paths -through $pin -path_delay max -group_path_count 1 -corner slow]
    if {[llength $path] == 0} {
        puts $out [format "%s untimed - -" $name]
        incr untimed
    } else {
        set path [lindex $path 0]
        puts $out [format "%s %.4f %s %s" $name [get_property $path slack] \
                       [get_full_name [get_property $path startpoint]] \
                       [get_full_name [get_property $path endpoint]]]
    }
    incr count
}
close $out
puts "buffer paths: $count instances, $untimed untimed, written to $::env(BUFFER_OUT)"
