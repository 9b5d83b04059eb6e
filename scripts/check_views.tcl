# =============================================================================
# check_views.tcl  Corner order of the hand-off timing views
# =============================================================================

# Arguments come from the environment: VIEW_DIR, VIEW_TOP and VIEW_WRAPPER. The SS, TT and
# FF views are read back as three corners of one session. Each output below
# must leave later at each slower corner. The inputs are only listed, because
# their setup slack also follows the clock tree inside the block, which slows
# down with the data path.
set top     $::env(VIEW_TOP)
set corners {ss tt ff}
set outputs {prim_credit bin_valid bin_data[0] hrdata[0] hreadyout}
set inputs  {prim_valid prim_data[0] bin_ready hsel hwdata[0]}
set failed  0

# Views
define_corners {*}$corners
foreach corner $corners {
    set view $::env(VIEW_DIR)/${top}_$corner.lib
    if {![file readable $view]} {
        puts "check-views: no view $view"
        exit 1
    }
    read_liberty -corner $corner $view
}

# Test top
# The block stands alone in a top of its own, with every port at the top.
set wrapper $::env(VIEW_WRAPPER)
file mkdir [file dirname $wrapper]
set pins [get_lib_pins -of_objects [lindex [get_lib_cells */$top] 0]]
set buses {}
foreach pin $pins {
    if {[regexp {^(.*)\[([0-9]+)\]$} [get_name $pin] -> bus bit]} {
        if {![dict exists $buses $bus] || $bit > [lindex [dict get $buses $bus] 0]} {
            dict set buses $bus [list $bit [get_property $pin direction]]
        }
    }
}
set ports {}
set declarations {}
foreach pin $pins {
    set name [get_name $pin]
    if {[string match {*\[*} $name] || [dict exists $buses $name]} continue
    lappend ports $name
    lappend declarations "  [get_property $pin direction] $name;"
}
dict for {bus msb_direction} $buses {
    lassign $msb_direction msb direction
    lappend ports $bus
    lappend declarations "  $direction \[$msb:0\] $bus;"
}
set connections [lmap port $ports {format ".%s(%s)" $port $port}]
set file [open $wrapper w]
puts $file "module view_top ([join $ports {, }]);"
puts $file [join $declarations "\n"]
puts $file "  $top u_block ([join $connections {, }]);"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design view_top

# Clocks and boundary
create_clock -name core_clk -period 909  [get_ports core_clk]
create_clock -name hclk     -period 2500 [get_ports hclk]
set_propagated_clock [all_clocks]
set_input_delay  0 -clock core_clk [get_ports {prim_valid prim_data[*] bin_ready}]
set_input_delay  0 -clock hclk     [get_ports {hsel hwdata[*]}]
set_output_delay 0 -clock core_clk [get_ports {prim_credit bin_valid bin_data[*]}]
set_output_delay 0 -clock hclk     [get_ports {hrdata[*] hreadyout}]

# Corner order
proc figure {port corner kind} {
    set paths [find_timing_paths -$kind [get_ports $port] -path_delay max -scenes $corner]
    if {[llength $paths] == 0} { return "" }
    set path [lindex $paths 0]
    if {$kind eq "from"} { return [get_property $path slack] }
    get_property [lindex [get_property $path points] end] arrival
}

proc judge {port kind} {
    set values {}
    foreach corner $::corners {
        set value [figure $port $corner $kind]
        if {$value eq ""} {
            puts [format "FAIL  %-14s no path at %s" $port $corner]
            incr ::failed
            return
        }
        lappend values $value
    }
    lassign $values ss tt ff
    if {$kind eq "to"} {
        set label arrival
        set verdict [expr {$ss > $tt && $tt > $ff ? "PASS" : "FAIL"}]
    } else {
        set label "setup slack"
        set verdict INFO
    }
    if {$verdict eq "FAIL"} { incr ::failed }
    puts [format "%-5s %-14s %-12s SS %8.1f  TT %8.1f  FF %8.1f ps" $verdict $port $label $ss $tt $ff]
}

foreach port $outputs { judge $port to }
foreach port $inputs  { judge $port from }

if {$failed} {
    puts "check-views: $failed outputs out of corner order"
    exit 1
}
puts "check-views: every output in corner order"
