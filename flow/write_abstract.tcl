# =============================================================================
# write_abstract.tcl  Parasitics, timing view and LEF of one corner
# =============================================================================

# Arguments come from the environment: ABSTRACT_DB, ABSTRACT_LIBS,
# ABSTRACT_RULES, ABSTRACT_SPEF, ABSTRACT_SDC, ABSTRACT_LIB, ABSTRACT_LIBRARY
# and optionally ABSTRACT_LEF.
read_db $::env(ABSTRACT_DB)
foreach library $::env(ABSTRACT_LIBS) { read_liberty $library }

# Extraction
define_process_corner -ext_model_index 0 $::env(ABSTRACT_LIBRARY)
extract_parasitics -ext_model_file $::env(ABSTRACT_RULES)
write_spef $::env(ABSTRACT_SPEF)
read_spef $::env(ABSTRACT_SPEF)

# Timing view
# Only one corner is loaded, because with several the fast view takes the
# slow clock-to-output. The SDC has no driving cells, since the top counts
# its own drivers and a driver here would add to every arc.
read_sdc $::env(ABSTRACT_SDC)
write_timing_model -library_name $::env(ABSTRACT_LIBRARY) $::env(ABSTRACT_LIB)

if {[info exists ::env(ABSTRACT_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
}
