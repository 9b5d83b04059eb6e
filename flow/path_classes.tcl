# =============================================================================
# path_classes.tcl  Worst setup path of each path class
# =============================================================================

# Arguments come from the environment: CLASS_DB, CLASS_LIBS, CLASS_SDC,
# CLASS_OUT, and CLASS_SPEF for a routed stage. Without a SPEF the wires are
# estimated from placement, and clocks are ideal before the tree.
read_db $::env(CLASS_DB)
foreach library $::env(CLASS_LIBS) { read_liberty $library }

set tree_built [llength [get_nets -quiet clknet*]]
if {$tree_built} {
    set ::clock_tree_built 1
}
read_sdc $::env(CLASS_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(CLASS_SPEF)] && $::env(CLASS_SPEF) ne ""} {
    read_spef $::env(CLASS_SPEF)
    set wires extracted
} else {
    estimate_parasitics -placement
    set wires estimated
}

# -----------------------------------------------------------------------------
# Classes
# -----------------------------------------------------------------------------
set depth_banks [get_cells -quiet -filter "ref_name == fakeram_256x128" *]
set queue_rams  [get_cells -quiet -filter "ref_name == fakeram7_64x256" *]
set bank_inputs [get_pins -quiet -of_objects $depth_banks -filter "direction == input"]
set walker      [get_cells -quiet u_walker.*]
set queue       [get_cells -quiet u_prim_queue.*]
set table       [get_cells -quiet u_depth_table.*]
set bin_out     [get_cells -quiet u_bin_out.*]
set ahb_inputs  [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]

foreach {name objects} [list depth_banks $depth_banks queue_rams $queue_rams walker $walker queue $queue \
                            table $table bin_out $bin_out] {
    if {![llength $objects]} {
        puts "Error: no cells for $name"
        exit 1
    }
}

set classes [list \
    "West input capture"   [list -from [get_ports {prim_valid prim_data[*]}]] \
    "West credit output"   [list -to [get_ports prim_credit]] \
    "Walker logic"         [list -from $walker -to $walker] \
    "Register to SRAM"     [list -to $bank_inputs] \
    "SRAM to table"        [list -from $depth_banks] \
    "Queue SRAM read"      [list -from $queue_rams] \
    "Queue to walker"      [list -from $queue -to $walker] \
    "Table to output"      [list -from $table -to $bin_out] \
    "East input"           [list -from [get_ports bin_ready]] \
    "East output"          [list -to [get_ports {bin_valid bin_data[*]}]] \
    "AHB input"            [list -from $ahb_inputs] \
    "AHB output"           [list -to $ahb_outputs] \
    "Any path"             {}]

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
set detail [file rootname $::env(CLASS_OUT)].paths
file delete $detail
set out [open $::env(CLASS_OUT) w]
puts $out "Worst setup path of each class, $wires wires, clocks [expr {$tree_built ? {propagated} : {ideal}}]"
puts $out [format "%-20s %10s  %-44s %s" Class "Slack ps" Startpoint Endpoint]
foreach {name arguments} $classes {
    set paths [find_timing_paths -path_delay max {*}$arguments -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        puts "Error: no path in class $name"
        exit 1
    }
    set path [lindex $paths 0]
    set start [get_full_name [get_property $path startpoint]]
    set end   [get_full_name [get_property $path endpoint]]
    puts $out [format "%-20s %10.1f  %-44s %s" $name [get_property $path slack] $start $end]
    set channel [open $detail a]
    puts $channel "=== $name"
    close $channel
    report_checks -path_delay max {*}$arguments -fields {slew cap fanout} -digits 1 >> $detail
}
close $out
puts [read [open $::env(CLASS_OUT)]]
