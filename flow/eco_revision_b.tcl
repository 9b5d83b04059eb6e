# =============================================================================
# eco_revision_b.tcl  Revision B patch on revision A's routed database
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
set eco_register_names [dict create]
set eco_tie_high   TIEHIx1_ASAP7_75t_R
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
# Depth range and tile test without the discard flag
# -----------------------------------------------------------------------------

# The flag is held in the unpack register and copied into each primitive
# slot. With all of them at 0, every net of their fan-out cone that this
# decides gets its value. Each input that leads only to the depth-range group
# registers or the tile tester's covered flags is tied to that value.
eco_set_targets [list {u_walker.u_depth_range.g_tile\[*\].held_*} \
                      {u_walker.u_tile_test.g_tile\[*\].held_covered$*}]

set source [eco_register {u_walker.u_unpack.discard$*}]
lassign [eco_register_output $source] source_net source_inverted
array set values {}
eco_propagate values [dict create $source_net $source_inverted]

set holders {}
set holder_nets {}
set holder_start [dict create]
foreach net [eco_cone [list $source_net]] {
    if {![info exists values($net)]} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [eco_is_endpoint $inst] && [[$iterm getMTerm] getName] eq "D"} {
            lassign [eco_register_output $inst] holder_net holder_inverted
            lappend holders $inst
            lappend holder_nets $holder_net
            dict set holder_start $holder_net [expr {$values($net) ^ $holder_inverted}]
            puts "Discard copy: [eco_plain_name $inst]"
        }
    }
}
if {[llength $holder_nets] == 0} {
    error "the discard register loads no other register"
}
eco_propagate values $holder_start

set cuts [dict create]
foreach net [eco_cone $holder_nets] {
    if {!("other" in [eco_reach $net] || $net in $holder_nets)} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        if {[eco_is_endpoint $inst]} {
            if {$pin in {SI SE} || ![eco_is_target $inst]} continue
        } else {
            set load_reach {}
            foreach out_net [eco_outputs $inst] {
                lappend load_reach {*}[eco_reach $out_net]
            }
            if {[lsort -unique $load_reach] ne "target"} continue
        }
        if {![info exists values($net)]} {
            error "[eco_plain_name $inst]/$pin leads only to the depth range or tile test, but its net is not decided by the discard flag"
        }
        dict lappend cuts [list $inst $values($net)] $pin
    }
}
if {[dict size $cuts] == 0} {
    error "no input of the depth range or tile test depends on the discard flag"
}

dict for {key pins} $cuts {
    lassign $key inst value
    puts "Tied to $value: [eco_plain_name $inst] $pins"
    eco_tie $inst $pins $value
}
eco_set_targets {}

# -----------------------------------------------------------------------------
# Discard registers
# -----------------------------------------------------------------------------

# Each new register is a spare register on the clock of the tag bit 0
# register of its stage, and copies that register's D logic, which has the
# same load enable and source. The copy reads the discard registers where the
# original reads the tag registers of the same stage. The spares sit in the
# scan chains already.
set group_tag  [eco_register {u_walker.grp_tag\[0\]$*}]
set first_tag  [eco_register {u_depth_table.t1_tag\[0\]$*}]
set second_tag [eco_register {u_depth_table.t2_tag\[0\]$*}]

set group_discard  [eco_register_beside $group_tag  u_walker.grp_discard]
set first_discard  [eco_register_beside $first_tag  u_depth_table.t1_discard]
set second_discard [eco_register_beside $second_tag u_depth_table.t2_discard]

# The slot tag bits in front of grp_tag[0] are told apart from the select and
# enable registers by their name, which they share with a slot's discard copy.
set substitutions [dict create $group_tag $group_discard]
foreach source [eco_d_sources $group_tag] {
    foreach holder $holders {
        if {$source ne $holder && [eco_stem $source] eq [eco_stem $holder]} {
            dict set substitutions $source $holder
        }
    }
}
if {[dict size $substitutions] != [llength $holders] + 1} {
    error "[expr {[dict size $substitutions] - 1}] slot tag registers in front of [eco_plain_name $group_tag], expected [llength $holders]"
}
eco_copy_d_logic $group_tag $group_discard $substitutions eco_grp_discard
eco_copy_d_logic $first_tag $first_discard \
    [dict create $group_tag $group_discard $first_tag $first_discard] eco_t1_discard
eco_copy_d_logic $second_tag $second_discard \
    [dict create $first_tag $first_discard $second_tag $second_discard] eco_t2_discard

# -----------------------------------------------------------------------------
# Zmax select
# -----------------------------------------------------------------------------

# The covered flag of each tile feeds both the entry's covered mask and the
# zmax select. Inputs that lead only to the tile's zmax bounds get the value
# that their net takes for an uncovered tile while the discard flag is set.
set covered [eco_registers {u_depth_table.t2_covered\[*\]$*}]
set zmax_bits [dict create]
foreach inst [eco_registers {u_depth_table.t3_bounds\[*\]$*}] {
    regexp {t3_bounds\[(\d+)\]} [eco_plain_name $inst] -> bit
    if {$bit % 32 >= 16} {
        dict lappend zmax_bits [expr {$bit / 32}] [eco_plain_name $inst]
    }
}

set discard_inverted [lindex [eco_register_output $second_discard] 1]
foreach inst $covered {
    regexp {t2_covered\[(\d+)\]} [eco_plain_name $inst] -> tile
    if {![dict exists $zmax_bits $tile] || [llength [dict get $zmax_bits $tile]] != 16} {
        error "tile $tile has no 16 zmax bounds registers"
    }
    eco_set_targets {} [dict get $zmax_bits $tile]

    lassign [eco_register_output $inst] covered_net covered_inverted
    array unset values
    eco_propagate values [dict create $covered_net $covered_inverted]

    set cuts [dict create]
    foreach net [eco_cone [list $covered_net]] {
        if {!("other" in [eco_reach $net] || $net eq $covered_net)} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set pin  [[$iterm getMTerm] getName]
            if {[eco_is_endpoint $load]} {
                if {$pin in {SI SE} || ![eco_is_target $load]} continue
            } else {
                set load_reach {}
                foreach out_net [eco_outputs $load] {
                    lappend load_reach {*}[eco_reach $out_net]
                }
                if {[lsort -unique $load_reach] ne "target"} continue
            }
            if {![info exists values($net)]} {
                error "[eco_plain_name $load]/$pin leads only to the zmax of tile $tile, but its net is not decided by the covered flag"
            }
            dict lappend cuts [list $net $values($net)] $iterm
        }
    }
    if {[dict size $cuts] == 0} {
        error "no input leads only to the zmax of tile $tile"
    }

    # The gate takes the spare nearest the select's driver and loads, so that
    # the long wire is the discard flag's, which settles early in the cycle.
    dict for {key iterms} $cuts {
        lassign $key net value
        set name eco_zmax_${tile}_[llength $eco_new_cells]
        set loads [lmap iterm $iterms { eco_centre_of [$iterm getInst] }]
        set discard [eco_register_net $second_discard [expr {$value ? $discard_inverted : !$discard_inverted}]]
        set gate [expr {$value ? "OR2x2_ASAP7_75t_R" : "AND2x2_ASAP7_75t_R"}]
        set gated [eco_gate $gate $name [list A $net B $discard] [lindex $loads 0] $loads [list $discard]]
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $gated
        }
        puts "Zmax of tile $tile: [llength $iterms] inputs on [$net getName] held at $value while discard"
    }
}
eco_set_targets {}

# -----------------------------------------------------------------------------
# Revision bit of CONFIG
# -----------------------------------------------------------------------------

# The read data register loads only on an access, so ORing its D input with
# an access to address 0 sets bit 16 of CONFIG and nothing else. The scan
# flops of the kit have only an inverted output, so a low output means a set
# register.
set read_data [eco_register {u_regs.ack_rdata\[16\]$*}]
set request   [eco_register {u_req_sync.q$*}]
set armed     [eco_register {u_regs.armed$*}]
set address   [eco_registers {u_ahb_slave.req_addr\[*\]$*}]

foreach inst [list $request $armed {*}$address] {
    lassign [eco_register_output $inst] net inverted
    if {!$inverted} {
        error "[eco_plain_name $inst] has a true output, the patch expects an inverted one"
    }
}
if {[llength $address] != 12} {
    error "[llength $address] address registers, expected 12"
}

set access [eco_gate NOR2x1_ASAP7_75t_R eco_config_access \
    [list A [lindex [eco_register_output $request] 0] B [lindex [eco_register_output $armed] 0]]]

set zero_nets {}
foreach group {0 1 2} {
    set inputs {}
    foreach pin {A B C D} inst [lrange $address [expr {4 * $group}] [expr {4 * $group + 3}]] {
        lappend inputs $pin [lindex [eco_register_output $inst] 0]
    }
    lappend zero_nets [eco_gate AND4x1_ASAP7_75t_R eco_config_zero_$group $inputs]
}

set config_read [eco_gate AND4x1_ASAP7_75t_R eco_config_read \
    [list A [lindex $zero_nets 0] B [lindex $zero_nets 1] C [lindex $zero_nets 2] D $access]]

set data_pin [$read_data findITerm D]
set old_data [$data_pin getNet]
set new_data [eco_gate OR2x2_ASAP7_75t_R eco_config_revision [list A $old_data B $config_read]]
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
set names [open $results/spare_registers.txt w]
dict for {spare register} $eco_register_names {
    puts $names "$spare $register"
}
close $names

puts [format "Final setup slack: %.2f ps" [worst_slack -max]]
puts [format "Final hold slack: %.2f ps" [worst_slack -min]]
puts "ECO stage complete"
