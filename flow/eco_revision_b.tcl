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

set block          [ord::get_db_block]
set eco_new_cells  {}
set eco_touched_nets {}
set eco_tie_high   TIEHIx1_ASAP7_75t_R
set eco_tie_low    TIELOx1_ASAP7_75t_R
set cells_before   [llength [$block getInsts]]

remove_fillers
global_route -start_incremental

# -----------------------------------------------------------------------------
# Depth range without the discard flag
# -----------------------------------------------------------------------------

# The flag is held in the unpack register and copied into each primitive
# slot. With all of them at 0, every net of their fan-out cone that this
# decides gets its value. Where a decided net also feeds other registers
# (the tile tester's covered flags keep the flag), each input that leads only
# to the depth-range group registers is tied to that value.
set eco_target {u_walker.u_depth_range.g_tile\[*\].held_*}

set source [eco_register {u_walker.u_unpack.discard$*}]
lassign [eco_register_output $source] source_net source_inverted
array set values {}
eco_propagate values [dict create $source_net $source_inverted]

set holder_nets {}
set holder_start [dict create]
foreach net [eco_cone [list $source_net]] {
    if {![info exists values($net)]} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [eco_is_endpoint $inst] && [[$iterm getMTerm] getName] eq "D"} {
            lassign [eco_register_output $inst] holder_net holder_inverted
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
            if {$pin in {SI SE} || ![string match $eco_target [eco_plain_name $inst]]} continue
        } else {
            set load_reach {}
            foreach out_net [eco_outputs $inst] {
                lappend load_reach {*}[eco_reach $out_net]
            }
            if {[lsort -unique $load_reach] ne "target"} continue
        }
        if {![info exists values($net)]} {
            error "[eco_plain_name $inst]/$pin leads only to the depth range, but its net is not decided by the discard flag"
        }
        dict lappend cuts [list $inst $values($net)] $pin
    }
}
if {[dict size $cuts] == 0} {
    error "no input of the depth range depends on the discard flag"
}

dict for {key pins} $cuts {
    lassign $key inst value
    puts "Tied to $value: [eco_plain_name $inst] $pins"
    eco_tie $inst $pins $value
}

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

puts "New cells: [llength $eco_new_cells]"
foreach inst $eco_new_cells {
    set_dont_touch [get_cells [$inst getName]]
}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# Every cell that was placed stays where it is: only the new cells are
# legalised, into the gaps that the fillers left.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set new_cell_set [dict create]
foreach inst $eco_new_cells {
    dict set new_cell_set $inst 1
}
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $new_cell_set $inst] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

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

# Port delays count from the mean clock arrival, so the constraints are read
# again once the extracted wires are annotated.
proc annotate_routes {} {
    set spef $::env(RESULTS_DIR)/6_eco.spef
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc $::env(FUNC_SDC)
    set_propagated_clock [all_clocks]
    read_spef $spef
}

# Repair runs only where a margin is missed, because the hold repair pads
# endpoints that already meet hold, which would spend the cell budget on
# paths the patch never touched. Only cells that the repair sized or added are
# legalised.
proc repair_routes {kind margin} {
    set block [ord::get_db_block]
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters $inst [[$inst getMaster] getName]
    }

    global_route -start_incremental
    if {$kind eq "setup"} {
        repair_timing -setup -setup_margin $margin -skip_pin_swap
    } else {
        repair_timing -hold -hold_margin $margin -skip_pin_swap
    }

    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $masters $inst] && [dict get $masters $inst] eq [[$inst getMaster] getName]
                && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_${kind}_drc.rpt \
        -droute_end_iter 64 -verbose 1
    annotate_routes
}

define_process_corner -ext_model_index 0 X
annotate_routes
set setup_margin $::env(ROUTED_SETUP_MARGIN_PS)
set hold_margin  $::env(ROUTED_HOLD_MARGIN_PS)
puts [format "Routed setup before repair: %.2f ps" [worst_slack -max]]
puts [format "Routed hold before repair: %.2f ps" [worst_slack -min]]
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

if {[worst_slack -max] < $setup_margin} {
    report_checks -path_delay max -fields {fanout cap slew} -digits 2
    repair_routes setup $setup_margin
}
if {[worst_slack -min] < $hold_margin} {
    repair_routes hold $hold_margin
}
puts [format "Routed setup after repair: %.2f ps" [worst_slack -max]]
puts [format "Routed hold after repair: %.2f ps" [worst_slack -min]]

# -----------------------------------------------------------------------------
# Fill and views
# -----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set results $::env(RESULTS_DIR)
write_db      $results/6_final.odb
write_def     $results/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $results/6_final.v
write_sdc     $results/6_final.sdc

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_final.spef
read_spef  $results/6_final.spef

puts [format "Cells before the patch: %d, after it and the fill: %d" $cells_before [llength [$block getInsts]]]
puts [format "Final setup slack: %.2f ps" [worst_slack -max]]
puts [format "Final hold slack: %.2f ps" [worst_slack -min]]
puts "ECO stage complete"
