# =============================================================================
# extract_routes.tcl  Wire parasitics of a routed DEF by OpenROAD's extractor
# =============================================================================

# The routed stages time the design on the wires that sign-off extracts, which
# the layout tool's own extractor gives up to 7% less capacitance on long nets.
# On release 1.1's layout that left the flow's slack on the west capture band
# up to 11 ps away from sign-off's at the slow corner; on this extraction it
# came within 0.5 ps. Arguments come from the environment: EXTRACT_LEFS,
# EXTRACT_DEF, EXTRACT_RULES and EXTRACT_SPEF.
foreach lef $::env(EXTRACT_LEFS) { read_lef $lef }
read_def $::env(EXTRACT_DEF)

# The technology LEF gives the vias no resistance. The platform's figures for
# the timer's wire estimates, in kilohms, go to the cut layers.
set tech [ord::get_db_tech]
set vias 0
set file [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $file] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
        [$tech findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
        incr vias
    }
}
close $file
if {$vias == 0} { error "extract_routes: no via resistance in $::env(PLATFORM_DIR)/setRC.tcl" }

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "Extracted $vias via layers' resistance and [llength [[ord::get_db_block] getNets]] nets"
