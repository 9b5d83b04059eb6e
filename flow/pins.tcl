# =============================================================================
# pins.tcl  Pin sides and order by interface
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set die_width  [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

source [file join [file dirname [info script]] macro_layout.tcl]
set layout [macro_layout]
lassign [dict get $layout north_gap] gap_low gap_high
set middle [expr {($gap_low + $gap_high) / 2.0}]

# Pins spread evenly over the core height on M4 tracks, first pin lowest
proc spread_pins {names x} {
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set core  [$block getCoreArea]
    set low   [expr {double([$core yMin]) / $dbu}]
    set pitch [expr {double([$core dy]) / $dbu / [llength $names]}]
    set index 0
    foreach name $names {
        set y [expr {$low + ($index + 0.5) * $pitch}]
        set y [expr {0.012 + 0.048 * round(($y - 0.012) / 0.048)}]
        place_pin -pin_name $name -layer M4 -location [list $x $y] \
            -pin_size {0.288 0.024} -force_to_die_boundary
        incr index
    }
}

proc bus_bits {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend bits "${name}\[$bit\]" }
    return $bits
}

# -----------------------------------------------------------------------------
# West, primitive input
# -----------------------------------------------------------------------------
set west [concat prim_credit prim_valid [bus_bits prim_data 364]]
spread_pins $west 0.0

# -----------------------------------------------------------------------------
# East, bin-list stream
# -----------------------------------------------------------------------------
set east [concat bin_ready bin_valid [bus_bits bin_data 128]]
spread_pins $east $die_width

# -----------------------------------------------------------------------------
# South, AHB-Lite
# -----------------------------------------------------------------------------
# The queue row stands on the south-west of the core, so the slave's pins go
# to the part of the edge east of it.
set south [concat hclk hresetn hsel hready hwrite [bus_bits htrans 2] \
    [bus_bits hsize 3] [bus_bits haddr 12] [bus_bits hwdata 32] \
    [bus_bits hrdata 32] hreadyout hresp]
set south_from [expr {[dict get $layout queue_east] + 4.0}]
set south_to   [expr {$die_width - 4.0}]
set_io_pin_constraint -pin_names $south -region bottom:$south_from-$south_to -group -order

# -----------------------------------------------------------------------------
# North, clock, reset and test
# -----------------------------------------------------------------------------
# core_clk sits at the middle of the gap between the two middle depth-bank
# pairs, which is the middle of the edge. The test pins share the gap.
set north_low  [concat [lreverse [bus_bits scan_out 16]] test_mode scan_en]
set north_high [concat core_rst_n [bus_bits scan_in 16]]
set_io_pin_constraint -pin_names $north_low \
    -region top:[expr {$gap_low + 1.0}]-[expr {$middle - 0.5}] -group -order
set_io_pin_constraint -pin_names $north_high \
    -region top:[expr {$middle + 0.5}]-[expr {$gap_high - 1.0}] -group -order
place_pin -pin_name core_clk -layer M5 \
    -location [list $middle $die_height] -pin_size {0.024 0.288} -force_to_die_boundary

# West and east pins on M4, north and south pins on M5
place_pins -hor_layers M4 -ver_layers M5
