# =============================================================================
# scan_reorder.tcl  Scan chains regrouped by clock leaf
# =============================================================================

# Chains stitched by location alone step between leaves of the clock tree at
# most flops, and the skew of each step needs hold buffers at the fast corner.
# Each chain keeps its flops and its last flop, but the flops of one leaf are
# brought together in their stitched order, so that only the steps between
# leaves see skew.
set block [ord::get_db_block]

# Output of a buffer or inverter, or ""
proc repeater_net {inst} {
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { return "" }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return ""
}

# Scan inputs fed by a net, through repeaters
proc scan_inputs {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found $inst
        } elseif {[[$iterm getMTerm] getName] eq "A"} {
            set next [repeater_net $inst]
            if {$next ne "" && $next ne "NULL"} { lappend found {*}[scan_inputs $next] }
        }
    }
    return $found
}

# Whether a net leads to another through repeaters alone, as where placement
# repair buffered the last flop's output on its way to the port buffer. Every
# branch is followed, because the flop's output may also feed repeaters
# towards logic.
proc reaches_through_repeaters {net target} {
    set front [list $net]
    for {set depth 0} {$depth < 8 && [llength $front]} {incr depth} {
        set next {}
        foreach net $front {
            if {$net eq $target} { return 1 }
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set output [repeater_net [$iterm getInst]]
                if {$output ne "" && $output ne "NULL"} { lappend next $output }
            }
        }
        set front $next
    }
    return 0
}

# Instance that drives a flop's clock pin
proc clock_leaf {inst} {
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [[$iterm getInst] getName] }
    }
    return [$net getName]
}

# Drivers left without loads, back to the first that has some
proc remove_unloaded {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { return }
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || [repeater_net $driver] eq ""} { return }
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
    }
}

set steps_before 0
set steps_after  0
set removed_nets {}
for {set index 0} {$index < 16} {incr index} {
    set start [[$block findBTerm "scan_in\[$index\]"] getNet]
    set port_buffer [$block findInst "scan_out_buffer_$index"]
    if {$port_buffer eq "NULL"} { error "chain $index has no scan_out buffer" }

    # Chain as stitched
    set chain {}
    set net $start
    while {1} {
        set next [scan_inputs $net]
        if {[llength $next] == 0} break
        if {[llength $next] != 1} { error "chain $index: [llength $next] scan inputs on [$net getName]" }
        lappend chain [lindex $next 0]
        set net [[lindex $next 0] findITerm QN]
        set net [$net getNet]
    }
    if {![reaches_through_repeaters $net [[$port_buffer findITerm A] getNet]]} {
        error "chain $index does not end at its scan_out buffer"
    }

    # Flops of each leaf together. The leaves follow in order of falling
    # clock arrival at the fast corner, so that each step between leaves runs
    # from a later clock to an earlier one and gains the skew for hold.
    set last [lindex $chain end]
    set groups [dict create]
    set previous ""
    foreach inst [lrange $chain 0 end-1] {
        set leaf [clock_leaf $inst]
        if {$leaf ne $previous} { incr steps_before }
        set previous $leaf
        dict lappend groups $leaf $inst
    }
    set clock [expr {$index < 15 ? "core_clk" : "hclk"}]
    set ranked {}
    dict for {leaf members} $groups {
        set arrival [clock_arrival [sta_pin [[lindex $members 0] findITerm CLK]] $clock fast]
        lappend ranked [list $arrival $members]
    }
    set order {}
    foreach entry [lsort -real -decreasing -index 0 $ranked] {
        lappend order {*}[lindex $entry 1]
    }
    lappend order $last

    # Stitch again
    set net $start
    set previous ""
    foreach inst $order {
        set leaf [clock_leaf $inst]
        if {$previous ne "" && $leaf ne $previous} { incr steps_after }
        set previous $leaf
        set input [$inst findITerm SI]
        set old [$input getNet]
        $input disconnect
        $input connect $net
        if {$old ne "NULL"} { lappend removed_nets [$old getName] }
        set net [[$inst findITerm QN] getNet]
    }
    set input [$port_buffer findITerm A]
    set old [$input getNet]
    $port_buffer setDoNotTouch 0
    $input disconnect
    $input connect $net
    $port_buffer setDoNotTouch 1
    if {$old ne "NULL"} { lappend removed_nets [$old getName] }
}

foreach name [lsort -unique $removed_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} { remove_unloaded $net }
}
puts "Scan: steps between clock leaves, $steps_before before and $steps_after after regrouping"
