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

# -----------------------------------------------------------------------------
# Hold cells of the west capture band
# -----------------------------------------------------------------------------
# The hold cells on the record inputs were put in on estimated wires, and on
# the routes the band kept up to 30 ps more hold slack at the fast corner than
# it needs, which the slow corner then paid about twice over in setup. They are
# taken out here, and hold repair on the extracted wires puts back what the
# band needs.
proc band_hold_cells {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
        if {[regexp {^hold[0-9]+$} [$inst getName]]} { lappend found [$inst getName] }
        lappend found {*}[band_hold_cells [[$inst findITerm Y] getNet]]
    }
    return $found
}

set band_cells {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match prim_data* [$bterm getName]] || [$bterm getName] eq "prim_valid"} {
        lappend band_cells {*}[band_hold_cells [$bterm getNet]]
    }
}
puts "Routed repair: [llength $band_cells] hold cells on the west capture band taken out"

if {[llength $band_cells] || $setup_before < $setup_margin || $hold_before < $hold_margin} {
    global_route -start_incremental
    if {[llength $band_cells]} { remove_buffers {*}$band_cells }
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
