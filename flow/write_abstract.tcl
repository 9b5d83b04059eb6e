# =============================================================================
# write_abstract.tcl  Parasitics, timing view and LEF of one corner
# =============================================================================

# Arguments come from the environment: ABSTRACT_DB, ABSTRACT_LIBS,
# ABSTRACT_SPEF, ABSTRACT_DEF, ABSTRACT_SDC, ABSTRACT_LIB, ABSTRACT_LIBRARY
# and optionally ABSTRACT_LEF, with the extraction's settings of
# flow/annotate_routes.tcl.
read_db $::env(ABSTRACT_DB)
foreach library $::env(ABSTRACT_LIBS) { read_liberty $library }

# Extraction, by the extractor that sign-off and the routed stages use
source [file join [file dirname [info script]] annotate_routes.tcl]
annotate_routes $::env(ABSTRACT_SPEF) $::env(ABSTRACT_DEF)

# Timing view
# Only one corner is loaded, because with several the fast view takes the
# slow clock-to-output. The SDC has no driving cells, since the top counts
# its own drivers and a driver here would add to every arc.
read_sdc $::env(ABSTRACT_SDC)
write_timing_model -library_name $::env(ABSTRACT_LIBRARY) $::env(ABSTRACT_LIB)

if {[info exists ::env(ABSTRACT_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
}
