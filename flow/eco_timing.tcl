# =============================================================================
# eco_timing.tcl  Hold repair on the detailed routes
# =============================================================================

# Timing was repaired on global-route estimates. The detailed routes of a
# few paths came out faster or slower than estimated, so setup and hold are
# checked again on extracted wires, and the few failing paths are resized or
# get buffers and new routes.
source [file join [file dirname [info script]] annotate_routes.tcl]

# Port delays count from the mean clock arrival, which needs the wires, so
# the constraints are read again once they are annotated.
set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
annotate_routes $spef
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
read_spef $spef

# Both margins are also those of revision B's ECO stage. Revision A's routed
# repair aims at each with a reserve above it: on setup, so that the west
# capture band, whose slack at the slow corner this stage's extraction now
# gives as sign-off does, keeps release 1.0's figure.
set setup_margin [expr {$::env(ROUTED_SETUP_MARGIN_PS) + $::env(ROUTED_SETUP_RESERVE_PS)}]
# Revision B's ECO stage checks hold on its own extraction against the margin
# alone, and pads every path that it finds under it. Revision A's routed paths
# keep a reserve above the margin, so that the ECO stage finds none that it
# did not change.
set hold_margin  [expr {$::env(ROUTED_HOLD_MARGIN_PS) + $::env(ROUTED_HOLD_RESERVE_PS)}]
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

# Routes the nets that the edits since global_route -start_incremental
# changed, and times the design on their extracted wires.
proc route_changes {spef} {
    detailed_placement
    check_placement
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -droute_end_iter 64 -verbose 1
    annotate_routes $spef
    read_sdc $::env(FUNC_SDC)
    read_spef $spef
}

# Hold repair here mends only the ends that miss the margin (HOLD_REPAIR_ARGS
# from the tool bindings). Left to pad the ends that meet it narrowly as well,
# it put 1,114 hold cells back after the trim below, where 7 ends missed.
if {[llength $band_cells] || $setup_before < $setup_margin || $hold_before < $hold_margin} {
    global_route -start_incremental
    if {[llength $band_cells]} { remove_buffers {*}$band_cells }
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
    repair_timing -hold -hold_margin $hold_margin {*}$::env(HOLD_REPAIR_ARGS) -skip_pin_swap
    route_changes $spef
    puts [format "Routed setup after repair: %.2f ps" [worst_slack -max]]
    puts [format "Routed hold after repair: %.2f ps" [worst_slack -min]]
}

# -----------------------------------------------------------------------------
# Hold cells without a purpose on the routes, and faster drives on the
# paths of the named ports (flow/port_setup.tcl)
# -----------------------------------------------------------------------------
global_route -start_incremental
source [file join [file dirname [info script]] hold_trim.tcl]
source [file join [file dirname [info script]] port_setup.tcl]
port_sizes
route_changes $spef
puts [format "Routed setup after the hold trim: %.2f ps" [worst_slack -max]]
puts [format "Routed hold after the hold trim: %.2f ps" [worst_slack -min]]
if {[worst_slack -min] < $hold_margin || [worst_slack -max] < $setup_margin} {
    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
    repair_timing -hold -hold_margin $hold_margin {*}$::env(HOLD_REPAIR_ARGS) -skip_pin_swap
    route_changes $spef
    puts [format "Routed setup after the second repair: %.2f ps" [worst_slack -max]]
    puts [format "Routed hold after the second repair: %.2f ps" [worst_slack -min]]
}

source [file join [file dirname [info script]] vt_recover.tcl]
port_flavours
puts "Hold trim: [trim_resize 1] hold and delay cells of a faster flavour"

# -----------------------------------------------------------------------------
# Slew limits
# -----------------------------------------------------------------------------
# The flavour passes time paths, not edges, and a cell moved to a slower
# flavour can drive its wire past the slew limit. The driver of each pin over
# the limit takes the next faster flavour, which keeps the routes.
for {set round 0} {$round < 4 && [sta::max_slew_violation_count] > 0} {incr round} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set faster 0
    foreach {- name} [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $text] {
        set iterm [sta::sta_to_db_pin [get_pins $name]]
        set driver [$iterm getInst]
        if {![$iterm isOutputSignal]} {
            foreach other [[$iterm getNet] getITerms] {
                if {[$other isOutputSignal]} { set driver [$other getInst] }
            }
        }
        set master [port_faster_flavour [$driver getMaster]]
        if {$master ne "NULL"} {
            $driver swapMaster $master
            incr faster
        }
    }
    puts "Slew limits: [sta::max_slew_violation_count] pins over after $faster drivers took a faster flavour"
    if {!$faster} break
}

annotate_routes $spef
read_sdc $::env(FUNC_SDC)
read_spef $spef
puts [format "Routed setup at the end: %.2f ps" [worst_slack -max]]
puts [format "Routed hold at the end: %.2f ps" [worst_slack -min]]
