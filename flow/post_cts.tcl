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

# Rising clock arrival at a pin, midway between early and late
proc clock_arrival {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no $clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

# Timing pin of a database pin
proc sta_pin {iterm} {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Ungated clock buffers nearest a point, as {distance buffer} pairs, a few
# from each level of the tree. The root and its first level are left out,
# because a long branch there delays the whole tree.
proc nearest_taps {clock x y per_level} {
    set ranked [lsort -integer -index 0 [lmap tap [dict get $::taps $clock] {
        lassign [$tap getLocation] tap_x tap_y
        list [expr {abs($tap_x - $x) + abs($tap_y - $y)}] $tap
    }]]
    set taken {}
    set chosen {}
    foreach entry $ranked {
        set level [dict get $::tap_levels [lindex $entry 1]]
        if {$level < 2} continue
        if {[dict exists $taken $level] && [dict get $taken $level] >= $per_level} continue
        dict incr taken $level
        lappend chosen $entry
    }
    return $chosen
}

# Drive a clock buffer from the input net of each tap in turn, and keep the
# one that brings the arrival at the sink pin nearest the target. With move
# set, the buffer stands beside each tap, so that the tap's net stays short.
proc retap {buffer sink clock target ranked move} {
    set best ""
    foreach pass {try keep} {
        foreach entry [expr {$pass eq "try" ? $ranked : [list [lrange $best 1 2]]}] {
            lassign $entry distance tap
            set net [[$tap findITerm A] getNet]
            set input [$buffer findITerm A]
            $input disconnect
            $input connect $net
            if {$move} {
                lassign [$tap getLocation] x y
                $buffer setLocation [expr {$x + [[$tap getMaster] getWidth]}] $y
            }
            estimate_parasitics -placement
            set arrival [clock_arrival $sink $clock fast]
            if {$pass eq "try" && ($best eq "" || abs($arrival - $target) < [lindex $best 0])} {
                set best [list [expr {abs($arrival - $target)}] $distance $tap]
            }
        }
    }
    list $arrival [lindex $best 1] [lindex $best 2]
}

# -----------------------------------------------------------------------------
# Ungated clock buffers by clock
# -----------------------------------------------------------------------------
# A buffer that reaches its port through buffers only can lend its input net
# to another clock buffer. Buffers of every level count, so that a tap one
# level up can make up for a long wire.
set ::taps {}
set ::tap_levels {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set root [buffered_root $net]
    if {$root eq ""} continue
    dict lappend ::taps $root $inst
    set level 0
    set driver [net_driver [[$inst findITerm A] getNet]]
    while {$driver ne "NULL"} {
        incr level
        set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
    }
    dict set ::tap_levels $inst $level
}

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement
set dbu [$block getDefUnits]
set taps_per_level 1
set means {}
foreach clock [dict keys $::taps] {
    dict set means $clock [mean_clock_arrival $clock fast]
    puts [format "Clock tree: %s mean register arrival %.1f ps at the fast corner" \
        $clock [dict get $means $clock]]
}

# -----------------------------------------------------------------------------
# SRAM clock buffers
# -----------------------------------------------------------------------------
# Each SRAM gets a buffer whose arrival at its clock pin comes nearest a set
# lead on the mean register arrival. A leaf chosen by distance alone hung six
# banks on one net and clocked them 70 ps after the mean, which cost about
# 1,300 hold buffers on the write data. The lead helps the 50 ps hold time of
# the SRAM inputs and leaves more of the cycle to the read data.
set sram_lead $::env(SRAM_CLOCK_LEAD_PS)
set count 0
dict for {name root} $::macro_clock_roots {
    set macro [$block findInst $name]
    set pin   [$macro findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    if {![dict exists $::taps $root]} {
        error "no ungated clock buffer on $root for $name"
    }
    set target [expr {[dict get $means $root] - $sram_lead}]

    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_R] "sram_clkbuf_$count"]
    set net [odb::dbNet_create $block "sram_clknet_$count"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect [[[lindex [dict get $::taps $root] 0] findITerm A] getNet]
    $pin connect $net
    $buffer setPlacementStatus PLACED
    set sink [sta_pin $pin]

    set ranked [nearest_taps $root $pin_x $pin_y $taps_per_level]
    lassign [retap $buffer $sink $root $target $ranked 1] arrival distance tap
    puts [format "Clock tree: %s from %s, %.1f um away, at %.1f ps against a target of %.1f ps" \
        $name [[[$tap findITerm A] getNet] getName] [expr {double($distance) / $dbu}] $arrival $target]
    incr count
}
global_connect

source [file join [file dirname [info script]] scan_reorder.tcl]

# -----------------------------------------------------------------------------
# Port budgets and repair
# -----------------------------------------------------------------------------
# Port delays count from the registers' mean clock arrival, which exists only
# once the tree is built, so the constraints are read again here.
read_sdc $::env(FUNC_SDC)
detailed_placement
estimate_parasitics -placement
report_clock_skew
repair_timing_helper
detailed_placement
