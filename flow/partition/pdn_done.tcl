# =============================================================================
# pdn_done.tcl
# Metal5 back to its preferred direction after the grid
# =============================================================================

[[ord::get_db_tech] findLayer Metal5] setDirection HORIZONTAL
