# =============================================================================
# post_cts.tcl  SRAM clocks, port budgets on the tree, repair
# =============================================================================

set block [ord::get_db_block]

# Driver of a net, or NULL
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Port behind a net through buffers and inverters alone, or "" behind a gate
proc buffered_root {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|CLKBUF)} [[$inst getMaster] getName]]} { return "" }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# -----------------------------------------------------------------------------
# Ungated leaf buffers by clock
# -----------------------------------------------------------------------------
# A leaf buffer drives register clock pins and reaches its port through
# buffers only, so a copy of it beside an SRAM gives the SRAM the arrival of
# the registers around it.
set leaves {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set drives_flops 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" &&
            [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
            set drives_flops 1
            break
        }
    }
    if {!$drives_flops} continue
    set root [buffered_root $net]
    if {$root ne ""} { dict lappend leaves $root $inst }
}

# -----------------------------------------------------------------------------
# SRAM clock buffers
# -----------------------------------------------------------------------------
set dbu [$block getDefUnits]
set count 0
dict for {name root} $::macro_clock_roots {
    set macro [$block findInst $name]
    set pin   [$macro findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    if {![dict exists $leaves $root]} {
        error "no ungated leaf buffer on $root for $name"
    }
    set nearest ""
    set best 1e18
    foreach leaf [dict get $leaves $root] {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $leaf
        }
    }

    set parent [[$nearest findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$nearest getMaster] "sram_clkbuf_$count"]
    set net [odb::dbNet_create $block "sram_clknet_$count"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $pin connect $net

    # Beside the pin, just outside the macro on the channel side
    set box [$macro getBBox]
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
        set x [expr {[$box xMin] - 2 * $dbu}]
    } else {
        set x [expr {[$box xMax] + $dbu}]
    }
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "Clock tree: %s on %s beside %s, %.1f um from the leaf" \
        $name [$parent getName] [$buffer getName] [expr {double($best) / $dbu}]]
    incr count
}
global_connect

source [file join [file dirname [info script]] scan_reorder.tcl]

# -----------------------------------------------------------------------------
# Port budgets and repair
# -----------------------------------------------------------------------------
# Port delays count from the registers' mean clock arrival, which exists only
# once the tree is built, so the constraints are read again here.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
detailed_placement
estimate_parasitics -placement
report_clock_skew
repair_timing_helper
detailed_placement
