# =============================================================================
# eco_timing.tcl  Hold repair on the detailed routes
# =============================================================================

# Timing was repaired on global-route estimates. The detailed routes of a
# few paths came out faster or slower than estimated, so setup and hold are
# checked again on extracted wires, and the few failing paths are resized or
# get buffers and new routes.
# Extracted wires reach the timer through a SPEF
proc annotate_routes {spef} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef $spef
}

# Port delays count from the mean clock arrival, which needs the wires, so
# the constraints are read again once they are annotated.
define_process_corner -ext_model_index 0 X
set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
annotate_routes $spef
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
read_spef $spef

set setup_margin $::env(ROUTED_SETUP_MARGIN_PS)
set hold_margin  $::env(ROUTED_HOLD_MARGIN_PS)
set setup_before [worst_slack -max]
set hold_before  [worst_slack -min]
puts [format "Routed setup before repair: %.2f ps" $setup_before]
puts [format "Routed hold before repair: %.2f ps" $hold_before]
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

if {$setup_before < $setup_margin || $hold_before < $hold_margin} {
    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
    repair_timing -hold -hold_margin $hold_margin -skip_pin_swap
    detailed_placement
    check_placement
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -droute_end_iter 64 -verbose 1

    annotate_routes $spef
    read_sdc $::env(FUNC_SDC)
    read_spef $spef
    puts [format "Routed setup after repair: %.2f ps" [worst_slack -max]]
    puts [format "Routed hold after repair: %.2f ps" [worst_slack -min]]
}

source [file join [file dirname [info script]] vt_recover.tcl]
