# =============================================================================
# scan_stitch.tcl  Sixteen scan chains by placed location
# =============================================================================

set block [ord::get_db_block]
set core_chains 15

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# Flop that drives a net, through buffers and inverters
proc source_flop {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF|ASYNC)} $master]} { return $inst }
        if {![regexp {^(BUF|INV|HB)} $master]} { return "" }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# -----------------------------------------------------------------------------
# Scan flops by clock
# -----------------------------------------------------------------------------
set flops [dict create core_clk {} hclk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $flops $root]} {
        error "scan flop [$inst getName] is clocked from '$root'"
    }
    dict lappend flops $root $inst
    set domain($inst) $root
}

# First stages of the synchronizers, which no chain may end on
foreach inst [concat [dict get $flops core_clk] [dict get $flops hclk]] {
    set source [source_flop [[$inst findITerm D] getNet]]
    set first_stage($inst) [expr {$source ne "" && [info exists domain($source)] &&
                                  $domain($source) ne $domain($inst)}]
}

# -----------------------------------------------------------------------------
# Chain order
# -----------------------------------------------------------------------------
# Each chain takes one column of the core. It runs down the west half of its
# column and back up the east half, so both ends lie near the north pins.
proc location {inst} {
    lassign [$inst getLocation] x y
    return [list $x $y]
}

proc order_column {column} {
    set by_x [lsort -integer -index 1 [lmap inst $column { list $inst {*}[location $inst] }]]
    set half [expr {[llength $by_x] / 2}]
    set down [lsort -integer -decreasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set up   [lsort -integer -increasing -index 2 [lrange $by_x $half end]]
    return [lmap entry [concat $down $up] { lindex $entry 0 }]
}

proc split_columns {insts count} {
    set by_x [lmap entry [lsort -integer -index 1 [lmap inst $insts { list $inst {*}[location $inst] }]] {
        lindex $entry 0
    }]
    set columns {}
    set total [llength $by_x]
    for {set index 0} {$index < $count} {incr index} {
        set from [expr {$index * $total / $count}]
        set to   [expr {($index + 1) * $total / $count - 1}]
        lappend columns [order_column [lrange $by_x $from $to]]
    }
    return $columns
}

set chains [concat [split_columns [dict get $flops core_clk] $core_chains] \
                   [list [order_column [dict get $flops hclk]]]]

# -----------------------------------------------------------------------------
# Stitch
# -----------------------------------------------------------------------------
proc output_net {inst} {
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $output connect $net
    }
    return $net
}

set index 0
foreach chain $chains {
    # A chain must not end on a synchronizer's first stage.
    set last [expr {[llength $chain] - 1}]
    for {set tail $last} {$tail >= 0 && $first_stage([lindex $chain $tail])} {incr tail -1} {}
    if {$tail < 0} {
        error "chain $index holds only synchronizer first stages"
    }
    if {$tail != $last} {
        set moved [lindex $chain $tail]
        set chain [concat [lreplace $chain $tail $tail] [list $moved]]
    }

    set scan_in  [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $net
    }
    foreach inst $chain {
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
    }

    # The last flop's output also feeds logic, so the port gets a buffer of
    # its own. Repair would take a plain buffer out again, so it is kept.
    set last [lindex $chain end]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$index"]
    set port_net [odb::dbNet_create $block "scan_out_port_$index"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1

    # The RTL ties scan_out low; the tie cell goes once nothing else reads it.
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $port_net
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        set loads 0
        foreach iterm [$tied getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
        }
        if {$loads == 0} {
            foreach iterm [$tied getITerms] { odb::dbInst_destroy [$iterm getInst] }
            odb::dbNet_destroy $tied
        }
    }
    puts [format "Scan: chain %2d, %s, %5d flops" $index $domain([lindex $chain 0]) [llength $chain]]
    incr index
}
