# =============================================================================
# eco_session.tcl
# Session of an ECO on the routed top: cells, database, sign-off's parasitics
# of every corner, the modes as scenes, and an incremental routing session
# =============================================================================

# Reads ECO_DB and ECO_SPEF_slow, ECO_SPEF_typ and ECO_SPEF_fast. Sourced at
# the top level of the ECO scripts, so that its variables are theirs.

# -----------------------------------------------------------------------------
# Libraries, database and parasitics
# -----------------------------------------------------------------------------

# Every corner's views are read once, and each scene names its own
set corners {slow typ fast}
set corner_files(slow) $::env(SLOW_LIB_FILES)
set corner_files(typ)  $::env(TYP_LIB_FILES)
set corner_files(fast) $::env(FAST_LIB_FILES)
foreach corner $corners {
    foreach file $corner_files($corner) {
        read_liberty $file
    }
}
read_db $::env(ECO_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Nets that the ECO adds have no extracted wire, so every net gets an
# estimate first and the extracted files then replace it where they can
estimate_parasitics -placement
foreach corner $corners {
    read_spef -name $corner $::env(ECO_SPEF_$corner)
}

# -----------------------------------------------------------------------------
# Modes and scenes
# -----------------------------------------------------------------------------

# The BIST mode reads the same constraints as the functional one, so the
# functional scenes time both
set ::clock_tree_built 1
set modes {func capture shift}
foreach mode $modes {
    set ::SIGNOFF_MODE $mode
    set ::env(SIGNOFF_MODE) $mode
    read_sdc -mode $mode $::env(LEVEL_SDC)
    set_mode $mode
    set_propagated_clock [all_clocks]
    foreach corner $corners {
        define_scene ${mode}_$corner -mode $mode -liberty $corner_files($corner) -spef $corner
    }
}

# Worst slack and failing ends of each scene
proc report_scenes {stage} {
    foreach scene [get_scenes] {
        set name [get_property $scene name]
        foreach delay {max min} {
            set worst ""
            set count [llength [find_timing_paths -path_delay $delay -scenes $scene \
                                    -group_path_count 100000 -slack_max 0.0]]
            foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1] {
                set slack [get_property $path slack]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
            puts [format "eco %-7s %-14s %s %8.3f  %d failing" $stage $name $delay $worst $count]
        }
    }
}

report_scenes before

# -----------------------------------------------------------------------------
# Routing session
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set master_before([$inst getName]) [[$inst getMaster] getName]
}

source $::env(FASTROUTE_TCL)
source $::env(FLOW_COMMON)/grt_layers.tcl
remove_fillers
global_route -start_incremental

