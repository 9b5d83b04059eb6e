# =============================================================================
# clock_arrivals.tcl  Clock arrival at every register of a built tree
# =============================================================================

# Arguments come from the environment: ARRIVAL_DB, ARRIVAL_LIBS, ARRIVAL_SDC,
# ARRIVAL_OUT, and ARRIVAL_SPEF where the stage has been extracted.
read_db $::env(ARRIVAL_DB)
foreach library $::env(ARRIVAL_LIBS) { read_liberty $library }
set ::clock_tree_built 1
read_sdc $::env(ARRIVAL_SDC)
set_propagated_clock [all_clocks]

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(ARRIVAL_SPEF)] && [file exists $::env(ARRIVAL_SPEF)]} {
    read_spef $::env(ARRIVAL_SPEF)
    set parasitics spef
} else {
    estimate_parasitics -placement
    set parasitics placement
}

# -----------------------------------------------------------------------------
# Registers on port paths
# -----------------------------------------------------------------------------
# Interface ports are those with a budget. Scan and test ports are left out,
# because scan_in and scan_en reach every register.
proc interface_ports {ports} {
    set kept {}
    foreach port $ports {
        set name [get_full_name $port]
        if {[string match prim_* $name] || [string match bin_* $name] || [string match h* $name]} {
            lappend kept $port
        }
    }
    return $kept
}

# One path to each endpoint of the inputs, and from each startpoint of the
# outputs, names every register at a port.
set port_registers {}
set limit 1000000
foreach path [find_timing_paths -from [interface_ports [all_inputs -no_clocks]] \
                  -group_path_count $limit -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} continue
    dict set port_registers [get_full_name [get_property $pin instance]] 1
}
foreach path [find_timing_paths -to [interface_ports [all_outputs]] \
                  -group_path_count $limit -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path startpoint]
    if {[get_property $pin is_port]} continue
    dict set port_registers [get_full_name [get_property $pin instance]] 1
}

# -----------------------------------------------------------------------------
# Arrivals
# -----------------------------------------------------------------------------
# Rising arrival at each register clock pin, latest path, in ps.
set out [open $::env(ARRIVAL_OUT) w]
puts $out "# stage [file rootname [file tail $::env(ARRIVAL_DB)]], parasitics $parasitics"
puts $out "# clock period_ps register port arrival_ps"
foreach clock [all_clocks] {
    set name   [get_name $clock]
    set period [get_property $clock period]
    foreach pin [all_registers -clock $name -clock_pins] {
        set instance [get_full_name [get_property $pin instance]]
        set arrival [get_property $pin arrival_max_rise]
        set on_port [dict exists $port_registers $instance]
        puts $out [format "%s %.1f %s %d %.2f" $name $period $instance $on_port $arrival]
    }
}
close $out
