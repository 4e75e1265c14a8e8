# =============================================================================
# picture.tcl
# Layout picture of the top from its DEF
# =============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
if {[info exists ::env(ADDITIONAL_LEFS)]} {
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
}
read_def $::env(LAYOUT_DEF)

# Microns per pixel: 2.0 for the build's pictures, coarser for the README's
set ::picture_resolution 2.0
if {[info exists ::env(LAYOUT_RESOLUTION)]} {
    set ::picture_resolution $::env(LAYOUT_RESOLUTION)
}

# Whole die with cells, macros and pins, without the supply straps, which
# would hide the cells. LAYOUT_HIGHLIGHT names instances to highlight, such
# as the spare cells: one pattern or a list of names. The display controls
# work only inside the viewer's window, so the picture is taken there.
set picture_commands {
    gui::fit
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Tracks/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    if {[info exists ::env(LAYOUT_CELLS_ONLY)]} {
        gui::set_display_controls "Nets/Signal" visible false
        gui::set_display_controls "Nets/Clock" visible false
    }
    if {[info exists ::env(LAYOUT_HIGHLIGHT)]} {
        foreach name $::env(LAYOUT_HIGHLIGHT) {
            select -type Inst -name $name -highlight 0
        }
    }
    save_image -resolution $::picture_resolution $::env(LAYOUT_PICTURE)
}
gui::show $picture_commands false
