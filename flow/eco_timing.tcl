# =============================================================================
# eco_timing.tcl  Hold repair on the detailed routes
# =============================================================================

# Timing was repaired on global-route estimates. The detailed routes of a
# few paths came out faster or slower than estimated, so setup and hold are
# checked again on extracted wires, and the few failing paths are resized or
# get buffers and new routes.
# Extracted wires reach the timer through a SPEF. The routes go out as DEF to
# the extractor that sign-off uses (flow/extract_routes.tcl).
set ::extract_script [file join [file dirname [info script]] extract_routes.tcl]
proc annotate_routes {spef} {
    set def [file rootname $spef].def
    file delete -force $spef
    write_def $def
    set ::env(EXTRACT_DEF)   $def
    set ::env(EXTRACT_SPEF)  $spef
    set ::env(EXTRACT_RULES) $::env(RCX_RULES)
    if {[catch {exec -ignorestderr {*}$::env(EXTRACT_CMD) $::extract_script > $def.log 2>@1} message]} {
        error "extraction failed: $message (see $def.log)"
    }
    if {![file exists $spef] || [file size $spef] == 0} { error "extraction wrote no SPEF (see $def.log)" }
    read_spef $spef
}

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
# Revision B's view
# -----------------------------------------------------------------------------
# Revision B's ECO stage times this database on the layout tool's own
# extraction against the routed margins, and pads every path that it finds
# under the hold margin. On its first run from this stage's layout it found
# one band input 0.6 ps under and put in 123 hold cells and resized 204. Where
# that view puts an end under the margin and a guard, one buffer or delay cell
# on its shortest path becomes the delay cell or buffer that lifts the end to
# that floor and leaves it the most setup slack. A repair with new cells there cost the band
# up to 66 ps of setup at the slow corner for a miss of 2 ps. Only ends that
# this cannot mend get hold repair in that view.
proc eco_view {spef} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_sdc $::env(FUNC_SDC)
    read_spef $spef
}

# The buffers and delay cells on the shortest path to each end under the floor
# try each delay cell and small buffer (trim_choices of flow/hold_trim.tcl);
# the first cell that can lift the end to the floor takes the choice that
# leaves the end the most setup slack, and at least the routed setup margin.
proc eco_view_resize {floor setup_floor} {
    set block [ord::get_db_block]
    set changed 0
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max $floor] {
        set end [get_property $path endpoint]
        set cells {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
            set inst [$block findInst [get_full_name [get_property $pin instance]]]
            if {$inst eq "NULL" || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
            if {[[[$inst findITerm Y] getNet] getSigType] eq "CLOCK"} continue
            lappend cells $inst
        }
        foreach inst [lreverse $cells] {
            set original [$inst getMaster]
            set best NULL
            set best_setup $setup_floor
            foreach master [trim_choices $original 0] {
                $inst swapMaster $master
                set setup [get_property $end slack_max]
                if {[get_property $end slack_min] >= $floor && $setup >= $best_setup} {
                    set best $master
                    set best_setup $setup
                }
            }
            if {$best ne "NULL"} {
                $inst swapMaster $best
                incr changed
                break
            }
            $inst swapMaster $original
        }
    }
    return $changed
}

set eco_floor [expr {$::env(ROUTED_HOLD_MARGIN_PS) + $::env(ECO_VIEW_GUARD_PS)}]
set eco_spef $::env(RESULTS_DIR)/5_2_route_eco_view.spef
define_process_corner -ext_model_index 0 X
eco_view $eco_spef
puts [format "Revision B's view: setup %.2f ps, hold %.2f ps" [worst_slack -max] [worst_slack -min]]
if {[worst_slack -min] < $eco_floor} {
    global_route -start_incremental
    puts "Revision B's view: [eco_view_resize $eco_floor $setup_margin] cells of more delay"
    puts [format "Revision B's view after the cells of more delay: hold %.2f ps" [worst_slack -min]]
    if {[worst_slack -min] < $eco_floor} {
        repair_timing -hold -hold_margin $eco_floor {*}$::env(HOLD_REPAIR_ARGS) -skip_pin_swap
    }
    detailed_placement
    check_placement
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -droute_end_iter 64 -verbose 1
    eco_view $eco_spef
    puts [format "Revision B's view after repair: setup %.2f ps, hold %.2f ps" [worst_slack -max] [worst_slack -min]]
}
annotate_routes $spef
read_sdc $::env(FUNC_SDC)
read_spef $spef
puts [format "Routed setup at the end: %.2f ps" [worst_slack -max]]
puts [format "Routed hold at the end: %.2f ps" [worst_slack -min]]
