# =============================================================================
# write_mode_sdc.tcl  Constraints of one mode on a routed layout
# =============================================================================

# Arguments come from the environment: MODE_DB, MODE_LIBS, MODE_SPEF,
# MODE_SDC and MODE_OUT.
read_db $::env(MODE_DB)
foreach library $::env(MODE_LIBS) { read_liberty $library }
read_spef $::env(MODE_SPEF)

# Port delays are resolved against this layout's mean clock arrival, so the
# written file names the reference register of each clock.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
write_sdc $::env(MODE_OUT)
