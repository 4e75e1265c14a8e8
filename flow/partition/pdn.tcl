# =============================================================================
# pdn.tcl
# Partition power grid: Metal1 rails, vertical Metal5 straps
# =============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# The straps are the partition's supply pins; the top's grid lands on them.
define_pdn_grid -name partition -voltage_domains CORE -pins Metal5

# -----------------------------------------------------------------------------
# Rails
# -----------------------------------------------------------------------------

add_pdn_stripe -grid partition -layer Metal1 -width 0.44 -followpins

# -----------------------------------------------------------------------------
# Straps
# -----------------------------------------------------------------------------

# Metal5 is horizontal like the rails, and no other layer may carry the grid,
# so its straps run across the rails in its non-preferred direction. The
# layer is turned while the flow builds the grid, and pdn_done.tcl turns it
# back; no signal uses it.
set metal5 [[ord::get_db_tech] findLayer Metal5]
$metal5 setDirection VERTICAL

set strap_width  $::env(PARTITION_STRAP_WIDTH)
set strap_pitch  $::env(PARTITION_STRAP_PITCH)
set strap_offset [expr {$strap_pitch / 4.0}]
add_pdn_stripe -grid partition -layer Metal5 -width $strap_width \
    -pitch $strap_pitch -offset $strap_offset

# Each strap joins every rail of its own net by a stack of Via1 to Via4
add_pdn_connect -grid partition -layers {Metal1 Metal5}
