# =============================================================================
# write_views.tcl  DEF and netlist of a saved stage
# =============================================================================

# Arguments come from the environment: VIEW_DB, VIEW_DEF, VIEW_NETLIST.
read_db $::env(VIEW_DB)
write_def $::env(VIEW_DEF)
if {[info exists ::env(VIEW_NETLIST)]} {
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(VIEW_NETLIST)
}
