# =============================================================================
# eco_revision_c.tcl  Revision C patch on revision B's routed database
# =============================================================================

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $library
    }
}
read_db $::env(ECO_START_DB)
read_sdc $::env(ECO_START_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] eco_netlist.tcl]
source [file join [file dirname [info script]] annotate_routes.tcl]

set block          [ord::get_db_block]
set dbu            [$block getDefUnits]
set eco_new_cells  {}
set eco_touched_nets {}
set eco_inverter   INVx1_ASAP7_75t_R

# Every cell, fill included, with its master and place, to prove at the end
# that the patch changed wires and vias alone
proc cell_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}
set places_before [cell_places]

proc check_places {places_before} {
    set places_after [cell_places]
    set changed 0
    dict for {name place} $places_before {
        if {![dict exists $places_after $name]} {
            puts "Cell removed: $name"
            incr changed
        } elseif {[dict get $places_after $name] ne $place} {
            puts "Cell changed: $name [dict get $places_after $name], was $place"
            incr changed
        }
    }
    dict for {name place} $places_after {
        if {![dict exists $places_before $name]} {
            puts "Cell added: $name $place"
            incr changed
        }
    }
    if {$changed} {
        error "the patch added, removed, moved or resized $changed cells"
    }
    puts "Cells added, removed, moved or resized: 0"
}

proc wire_lengths {} {
    set lengths [dict create]
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { dict set lengths [$net getName] [$wire getLength] }
    }
    return $lengths
}
set wires_before [wire_lengths]

eco_spares_load
global_route -start_incremental

# -----------------------------------------------------------------------------
# Clear request
# -----------------------------------------------------------------------------

# The end of a clear takes priority over a CLEAR write. The request's D logic
# is ANDed with the inverted done flag, which the done register gives
# directly, since the scan flops of the kit have only an inverted output.
set request [eco_register {u_regs.clear_req$*}]
set done    [eco_register {u_depth_table.clear_done$*}]
lassign [eco_register_output $done] done_net done_inverted
if {!$done_inverted} {
    error "[eco_plain_name $done] has a true output, the patch expects an inverted one"
}

set request_pin  [$request findITerm D]
set request_data [eco_gate AND2x2_ASAP7_75t_R eco_clear_end [list A [$request_pin getNet] B $done_net]]
$request_pin disconnect
$request_pin connect $request_data

# -----------------------------------------------------------------------------
# Revision bit 17 of CONFIG
# -----------------------------------------------------------------------------

# Revision B's decode of a CONFIG access sets bit 17 as it sets bit 16.
set config_read [$block findNet eco_config_read_out]
if {$config_read eq "NULL"} {
    error "no net eco_config_read_out, the patch expects revision B's CONFIG decode"
}

set read_data [eco_register {u_regs.ack_rdata\[17\]$*}]
set data_pin  [$read_data findITerm D]
set new_data  [eco_gate OR2x2_ASAP7_75t_R eco_config_revision_c [list A [$data_pin getNet] B $config_read]]
$data_pin disconnect
$data_pin connect $new_data

puts "Spares taken: [llength $eco_new_cells]"
check_places $places_before

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
foreach net [lsort -unique $eco_touched_nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
    -droute_end_iter 64 -verbose 1

# -----------------------------------------------------------------------------
# Routed timing
# -----------------------------------------------------------------------------
set spef $::env(RESULTS_DIR)/6_eco.spef
proc annotate_eco {spef} {
    annotate_routes $spef
    set ::clock_tree_built 1
    read_sdc $::env(FUNC_SDC)
    # A test case may add constraints on the patch's own nets, which exist
    # only from here on.
    if {[info exists ::env(ECO_EXTRA_SDC)] && $::env(ECO_EXTRA_SDC) ne ""} {
        read_sdc $::env(ECO_EXTRA_SDC)
    }
    set_propagated_clock [all_clocks]
    read_spef $spef
}
annotate_eco $spef
set setup_margin $::env(ROUTED_SETUP_MARGIN_PS)
set hold_margin  $::env(ROUTED_HOLD_MARGIN_PS)
puts [format "Routed setup: %.2f ps" [worst_slack -max]]
puts [format "Routed hold: %.2f ps" [worst_slack -min]]
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

# Hold misses get a spare delay cell or buffer in front of the missed input,
# the nearest one that lifts the end over the margin.
if {[worst_slack -min] < $hold_margin} {
    global_route -start_incremental
    set eco_touched_nets {}
    set patch_spares [llength $eco_new_cells]
    foreach path [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 \
                      -slack_max $hold_margin] {
        eco_spare_delay [sta::sta_to_db_pin [get_property $path endpoint]]
    }
    puts "Spares taken for hold: [expr {[llength $eco_new_cells] - $patch_spares}]"
    check_places $places_before
    foreach net [lsort -unique $eco_touched_nets] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_hold_drc.rpt -droute_end_iter 64 -verbose 1
    annotate_eco $spef
    puts [format "Routed hold after the spare delay cells: %.2f ps" [worst_slack -min]]
    puts [format "Routed setup after the spare delay cells: %.2f ps" [worst_slack -max]]
}

# The stop names the worst ends under each margin, at most five of each.
if {[worst_slack -min] < $hold_margin || [worst_slack -max] < $setup_margin} {
    set misses {}
    foreach {check delay margin} [list setup max $setup_margin hold min $hold_margin] {
        set paths [find_timing_paths -path_delay $delay -group_path_count 5 -endpoint_path_count 1 \
                       -slack_max $margin -sort_by_slack]
        foreach path [lrange $paths 0 4] {
            set miss [format "%s %s %.2f ps" $check [get_full_name [get_property $path endpoint]] \
                [get_property $path slack]]
            puts "Under the margin: $miss"
            lappend misses $miss
        }
    }
    error [format "routed slack under the margins (setup %.2f ps, hold %.2f ps): %s" \
        [worst_slack -max] [worst_slack -min] [join $misses ", "]]
}

# -----------------------------------------------------------------------------
# Rerouted nets
# -----------------------------------------------------------------------------
set wires_after [wire_lengths]
set rerouted 0
set length_before 0
set length_after 0
foreach name [lsort -unique [concat [dict keys $wires_before] [dict keys $wires_after]]] {
    set before [expr {[dict exists $wires_before $name] ? [dict get $wires_before $name] : 0}]
    set after  [expr {[dict exists $wires_after $name] ? [dict get $wires_after $name] : 0}]
    if {$before != $after} {
        incr rerouted
        incr length_before $before
        incr length_after $after
    }
}
puts [format "Nets rerouted: %d, their wire %.1f um before and %.1f um after (%+.1f um)" $rerouted \
    [expr {double($length_before) / $dbu}] [expr {double($length_after) / $dbu}] \
    [expr {double($length_after - $length_before) / $dbu}]]

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
set results $::env(RESULTS_DIR)
write_db      $results/6_final.odb
write_def     $results/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $results/6_final.v
write_sdc     $results/6_final.sdc
file copy -force $spef $results/6_final.spef

puts [format "Final setup slack: %.2f ps" [worst_slack -max]]
puts [format "Final hold slack: %.2f ps" [worst_slack -min]]
puts "ECO stage complete"
