# =============================================================================
# synth.tcl
# Synthesis of one level
# =============================================================================

# Settings come from the environment, so that one script serves every level

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "synth.tcl: $name is not set"
    }
    return $default
}

set top        [setting SYNTH_TOP]
set rtl_files  [setting SYNTH_RTL]
set sdc_file   [setting SYNTH_SDC]
set netlist    [setting SYNTH_NETLIST]
set report_dir [setting SYNTH_REPORTS]
set threads    [setting SYNTH_THREADS 4]
set blackboxes [setting SYNTH_BLACKBOXES none]
set macro_libs [setting SYNTH_MACRO_LIBS none]
set sdc_dir    [setting SYNTH_SDC_DIR /opt/signoff]
set kit        $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $report_dir

set_thread_count $threads

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# The slow corner's cells first, since the first file sets the units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
if {$macro_libs ne "none"} {
    read_liberty $macro_libs
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Cells the layout must not get
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# -----------------------------------------------------------------------------
# Registers
# -----------------------------------------------------------------------------

# Every register of the source stays under its own name and value, so that
# sign-off's RTL check and the equivalence checker pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

if {$blackboxes ne "none"} {
    foreach module $blackboxes {
        read_rtl -blackbox $module
    }
}
read_slang -top $top {*}$rtl_files
link_design $top

read_sdc -read_dir $sdc_dir $sdc_file

# -----------------------------------------------------------------------------
# Clock gating
# -----------------------------------------------------------------------------

set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4

# -----------------------------------------------------------------------------
# Build and write
# -----------------------------------------------------------------------------

# The stages are the equivalence checker's hints
synthesize -effort medium -stages [file dirname $netlist]/stages
write_netlist $netlist
write_register_record $report_dir/registers.tsv

report_results > $report_dir/results.txt
report_cell_usage -flat > $report_dir/cells.txt
report_design_area > $report_dir/area.txt
report_checks -path_count 20 > $report_dir/paths.txt
