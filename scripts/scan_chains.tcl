#!/usr/bin/env tclsh
# =============================================================================
# scan_chains.tcl  Scan chains traced through a netlist
# =============================================================================
# tclsh scan_chains.tcl NETLIST OUT_SVH

lassign $argv netlist_path out_path
set chain_count 16
set hclk_chain  15
set faults 0

proc fault {text} {
    puts "scan-chains: $text"
    incr ::faults
}

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
if {![file readable $netlist_path]} {
    puts "scan-chains: no netlist $netlist_path"
    exit 1
}
set channel [open $netlist_path]
set text [read $channel]
close $channel
regsub -all -line {//.*$} $text {} text

set output_pins {Y QN Q GCLK CON SN H L}
set alias [dict create]
array set driver {}
array set loads {}
array set master {}
array set pins {}

foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> left right]} {
        dict set alias $left $right
        continue
    }
    if {![regexp {^([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)$} \
              $statement -> cell name body]} continue
    if {$cell in {module input output wire inout}} continue
    set master($name) $cell
    foreach {- pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([^(),{}]*?)\s*\)} $body] {
        dict set pins($name) $pin $net
        if {$pin in $output_pins} {
            set driver($net) [list $name $pin]
        } else {
            lappend loads($net) [list $name $pin]
        }
    }
}

# A port joined to a net by an assign counts as a load of that net.
dict for {left right} $alias {
    lappend loads($right) [list PORT $left]
    if {![info exists driver($left)]} { set driver($left) [list ALIAS $right] }
}

proc is_repeater {cell} { regexp {^(BUF|HB|INV|CKINV)} $cell }
proc is_inverter {cell} { regexp {^(INV|CKINV)} $cell }
proc is_scan_flop {cell} { regexp {^SDF} $cell }

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {net} {
    global driver master pins
    for {set depth 0} {$depth < 100} {incr depth} {
        if {![info exists driver($net)]} { return $net }
        lassign $driver($net) inst pin
        if {$inst eq "ALIAS"} { set net $pin; continue }
        set cell $master($inst)
        if {[string match ICG* $cell]} {
            set net [dict get $pins($inst) CLK]
        } elseif {[is_repeater $cell]} {
            set net [dict get $pins($inst) A]
        } else {
            return "$inst ($cell)"
        }
    }
    return "a loop"
}

# Scan inputs and ports fed by a net through repeaters, with the inversions
# on the way
proc scan_loads {net inversions} {
    global loads master pins
    set found {}
    if {[string match {scan_out\[*} $net]} {
        lappend found [list PORT $net $inversions]
    }
    foreach load [expr {[info exists loads($net)] ? $loads($net) : {}}] {
        lassign $load inst pin
        if {$inst eq "PORT"} {
            lappend found [list PORT $pin $inversions]
        } elseif {$pin eq "SI" && [is_scan_flop $master($inst)]} {
            lappend found [list $inst SI $inversions]
        } elseif {$pin eq "A" && [is_repeater $master($inst)]} {
            set more [expr {$inversions + [is_inverter $master($inst)]}]
            lappend found {*}[scan_loads [dict get $pins($inst) Y] $more]
        }
    }
    return $found
}

# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------
set lengths {}
set inversions {}
array set chain_of {}

for {set index 0} {$index < $chain_count} {incr index} {
    set wanted [expr {$index == $hclk_chain ? "hclk" : "core_clk"}]
    set port_in  "scan_in\[$index\]"
    set port_out "scan_out\[$index\]"
    set net $port_in
    set length 0
    set inverted 0
    set ended 0
    set last scan_in

    for {set step 0} {$step < 100000} {incr step} {
        set reached [scan_loads $net 0]
        set ports {}
        foreach entry [lsearch -exact -all -inline -index 0 $reached PORT] {
            if {[string match {scan_out\[*} [lindex $entry 1]]} { lappend ports $entry }
        }
        set next [lsearch -exact -all -inline -index 0 -not $reached PORT]
        if {[lsearch -exact -index 1 $ports $port_out] >= 0 && [llength $next] == 0} {
            set inverted [expr {$inverted + [lindex [lsearch -exact -inline -index 1 $ports $port_out] 2]}]
            set ended 1
            break
        }
        if {[llength $next] != 1 || [llength $ports]} {
            fault "chain $index forks after $last: [llength $next] scan inputs, ports '[lmap port $ports {lindex $port 1}]'"
            break
        }
        lassign [lindex $next 0] inst - repeater_inversions
        if {[info exists chain_of($inst)]} {
            fault "chain $index reaches $inst, already on chain $chain_of($inst)"
            break
        }
        set chain_of($inst) $index
        set domain [clock_port [dict get $pins($inst) CLK]]
        if {$domain ne $wanted} {
            fault "chain $index: $inst is clocked from $domain, not $wanted"
        }
        incr length
        set inverted [expr {$inverted + $repeater_inversions + 1}]
        set last $inst
        set net [dict get $pins($inst) QN]
    }
    if {!$ended} {
        fault "chain $index does not reach $port_out"
    }
    lappend lengths $length
    lappend inversions [expr {$inverted % 2}]
    puts [format "scan-chains: chain %2d  %-8s  %5d flops  %s" $index $wanted $length \
              [expr {$inverted % 2 ? "inverting" : "non-inverting"}]]
}

# Every scan flop belongs to a chain
set scan_flops 0
set loose {}
foreach inst [array names master] {
    if {![is_scan_flop $master($inst)]} continue
    incr scan_flops
    if {![info exists chain_of($inst)]} { lappend loose $inst }
}
if {[llength $loose]} {
    fault "[llength $loose] scan flops on no chain, first [lindex [lsort $loose] 0]"
}
if {$scan_flops == 0} {
    fault "no scan flops in $netlist_path"
}

# Only the core reset synchronizer stays off the chains
foreach inst [lsort [array names master]] {
    if {[regexp {^(DFF|ASYNC)} $master($inst)] && ![string match *reset_sync* $inst]} {
        fault "$inst ($master($inst)) is a flop without scan"
    }
}
puts "scan-chains: $scan_flops scan flops, [array size chain_of] on chains"

# -----------------------------------------------------------------------------
# Bench parameters
# -----------------------------------------------------------------------------
set channel [open $out_path w]
puts $channel "localparam int CHAIN_COUNT = $chain_count;"
puts $channel "localparam int CHAIN_LENGTH \[CHAIN_COUNT\] = '{[join $lengths {, }]};"
puts $channel "localparam bit CHAIN_INVERTS \[CHAIN_COUNT\] = '{[join $inversions {, }]};"
close $channel

exit [expr {$faults ? 1 : 0}]
