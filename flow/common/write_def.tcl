# =============================================================================
# write_def.tcl
# A stage's database as DEF and netlist
# =============================================================================

read_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
if {[info exists ::env(STAGE_NETLIST)]} {
    write_verilog $::env(STAGE_NETLIST)
}
