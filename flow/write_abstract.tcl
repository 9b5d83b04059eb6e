# =============================================================================
# write_abstract.tcl  Block timing view of one corner, and its LEF
# =============================================================================

# Arguments come from the environment: ABSTRACT_DB, ABSTRACT_LIBS,
# ABSTRACT_SDC, ABSTRACT_SPEF, ABSTRACT_LIB and optionally ABSTRACT_LEF.
read_db $::env(ABSTRACT_DB)
foreach library $::env(ABSTRACT_LIBS) { read_liberty $library }

# The view leaves the port drivers out, because the top counts its own.
set ::block_view 1
set ::clock_tree_built 1
read_sdc $::env(ABSTRACT_SDC)
read_spef $::env(ABSTRACT_SPEF)
set_propagated_clock [all_clocks]

# The model would otherwise count the source latency into every arc.
set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(ABSTRACT_LIB)

if {[info exists ::env(ABSTRACT_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
}
