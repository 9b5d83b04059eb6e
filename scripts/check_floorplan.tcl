# =============================================================================
# check_floorplan.tcl  Placed design against the floorplan and scan targets
# =============================================================================

# Arguments come from the environment: FLOW_CONFIG and either FLOORPLAN_DEF
# for the outline or PLACED_DEF for the rest.
set platform $::env(FLOW_HOME)/platforms/asap7
set failures 0

proc fail {text} {
    puts "FAIL  $text"
    incr ::failures
}

proc pass {text} {
    puts "pass  $text"
}

proc um {value} {
    expr {double($value) / [[ord::get_db_block] getDefUnits]}
}

# Settings of the flow, as make reads them
set settings {}
set channel [open $::env(FLOW_CONFIG)]
foreach line [split [read $channel] \n] {
    if {[regexp {^export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $channel

proc load_layout {def} {
    global platform
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavor {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeram7_64x256.lef
    read_lef $platform/lef/fakeram_256x128.lef
    read_def $def
    return [ord::get_db_block]
}

proc cell_area {block include_taps {include_spares 1}} {
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {!$include_spares && [string match spare_* [$inst getName]]} continue
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {$include_taps || [$master getType] ne "CORE_WELLTAP"} {
            set cells [expr {$cells + $area}]
        }
    }
    return [list $cells $macros]
}

# -----------------------------------------------------------------------------
# Outline and starting utilization
# -----------------------------------------------------------------------------
if {[info exists ::env(FLOORPLAN_DEF)]} {
    set block [load_layout $::env(FLOORPLAN_DEF)]
    set die  [$block getDieArea]
    set core [$block getCoreArea]
    set aspect [expr {double([$die dx]) / [$die dy]}]
    if {abs($aspect - 4.0 / 3.0) > 0.01} {
        fail [format "outline aspect %.4f, not 4:3" $aspect]
    } else {
        pass [format "outline %.3f x %.3f um, aspect %.4f" [um [$die dx]] [um [$die dy]] $aspect]
    }

    # The spare cells are a layout feature, put in after the outline was
    # sized from the netlist, so they are left out.
    lassign [cell_area $block 0 0] cells macros
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set starting [expr {100.0 * ($cells + $macros) / $core_area}]
    set target [dict get $settings STARTING_UTILIZATION]
    if {abs($starting - $target) > 1.0} {
        fail [format "starting utilization %.2f%%, target %s%%" $starting $target]
    } else {
        pass [format "starting utilization %.2f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
            $starting $cells $macros $core_area]
    }

    if {$failures} {
        puts "Floorplan check: $failures failures"
        exit 1
    }
    puts "Floorplan check: outline targets held"
    exit 0
}

# -----------------------------------------------------------------------------
# Placed design
# -----------------------------------------------------------------------------
set block [load_layout $::env(PLACED_DEF)]
set core  [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
lassign [cell_area $block 1] cells macros
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
pass [format "placed utilization %.2f%%" [expr {100.0 * ($cells + $macros) / $core_area}]]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
set banks {}
set queue {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set entry [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] \
        [$inst getOrient] [$inst getName]]
    switch [[$inst getMaster] getName] {
        fakeram_256x128 { lappend banks $entry }
        fakeram7_64x256 { lappend queue $entry }
        default         { fail "unexpected macro [$inst getName]" }
    }
}
if {[llength $banks] != 8 || [llength $queue] != 4} {
    fail "expected 8 depth banks and 4 queue macros"
}

proc check_pairs {kind macros edge edge_y low high} {
    set macros [lsort -real -index 0 $macros]
    foreach {left right} $macros {
        lassign $left  left_lx left_ly left_ux left_uy left_orient left_name
        lassign $right right_lx right_ly right_ux right_uy right_orient right_name
        if {$left_orient ne "MY" || $right_orient ne "R0"} {
            fail "$kind pair $left_name and $right_name is $left_orient and $right_orient, not MY and R0"
        }
        set channel [expr {$right_lx - $left_ux}]
        if {$channel < $low || $channel > $high} {
            fail [format "%s pair %s and %s has a %.2f um channel" $kind $left_name $right_name $channel]
        } else {
            pass [format "%s pair %s and %s faces a %.2f um channel" $kind $left_name $right_name $channel]
        }
        foreach {y name} [list [expr {$edge eq "north" ? $left_uy : $left_ly}] $left_name \
                               [expr {$edge eq "north" ? $right_uy : $right_ly}] $right_name] {
            if {abs($y - $edge_y) > 0.54} {
                fail [format "%s %s is %.2f um off the %s edge" $kind $name [expr {abs($y - $edge_y)}] $edge]
            }
        }
    }
}

set bank_channel  [dict get $settings BANK_CHANNEL_UM]
set queue_channel [dict get $settings QUEUE_CHANNEL_UM]
check_pairs "depth bank" $banks north $core_uy [expr {$bank_channel - 1.0}] [expr {$bank_channel + 1.0}]
check_pairs "queue"      $queue south $core_ly [expr {$queue_channel - 1.0}] [expr {$queue_channel + 1.0}]

set queue_centre 0.0
foreach macro $queue {
    set queue_centre [expr {$queue_centre + ([lindex $macro 0] + [lindex $macro 2]) / 8.0}]
}
if {$queue_centre >= ($core_lx + $core_ux) / 2.0} {
    fail [format "queue centre at x %.1f is not west of the core centre" $queue_centre]
} else {
    pass [format "queue centre at x %.1f, west of the core centre" $queue_centre]
}

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------
set halo [dict get $settings MACRO_HALO_UM]
set intruders 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    set lx [um [$box xMin]]; set ly [um [$box yMin]]
    set ux [um [$box xMax]]; set uy [um [$box yMax]]
    foreach macro [concat $banks $queue] {
        lassign $macro mlx mly mux muy
        if {$lx < $mux + $halo - 0.001 && $ux > $mlx - $halo + 0.001 &&
            $ly < $muy + $halo - 0.001 && $uy > $mly - $halo + 0.001} {
            incr intruders
            if {$intruders <= 5} { fail "[$inst getName] lies within a macro halo" }
        }
    }
}
if {!$intruders} { pass "no cell within $halo um of a macro" }

set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { incr soft }
}
if {$soft < 6} {
    fail "$soft soft blockages, one for each of the six pin channels expected"
} else {
    pass "$soft soft blockages in the pin channels"
}

# -----------------------------------------------------------------------------
# Pin sides
# -----------------------------------------------------------------------------
set die [$block getDieArea]
set side_faults 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set sides {}
    if {$x - [$die xMin] < 1000} { lappend sides west }
    if {[$die xMax] - $x < 1000} { lappend sides east }
    if {$y - [$die yMin] < 1000} { lappend sides south }
    if {[$die yMax] - $y < 1000} { lappend sides north }
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[string match prim_* $name]} {
        set wanted west
    } elseif {[string match bin_* $name]} {
        set wanted east
    } elseif {[string match h* $name]} {
        set wanted south
    } else {
        set wanted north
    }
    if {$sides ne $wanted} {
        incr side_faults
        if {$side_faults <= 5} { fail "pin $name on '$sides', not $wanted" }
    }
    if {$name eq "core_clk" && abs($x - ([$die xMin] + [$die xMax]) / 2) > 1000} {
        fail [format "core_clk at x %.2f, not at the middle of the north edge" [um $x]]
    }
}
if {!$side_faults} { pass "every signal pin on its interface's edge, core_clk at the middle" }

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------
set top_layer [dict get $settings MAX_ROUTING_LAYER]
set top_level [[[$block getTech] findLayer $top_layer] getRoutingLevel]
if {$top_layer ne "M7"} {
    fail "signal routing ends on $top_layer, not M7"
}
set layer_faults 0
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
            if {(!$supply && $level > $top_level) || ($supply && [[$box getTechLayer] getName] ne "M9")} {
                incr layer_faults
                if {$layer_faults <= 5} { fail "pin [$bterm getName] on [[$box getTechLayer] getName]" }
            }
        }
    }
}
if {!$layer_faults} { pass "signal pins on M7 or below, supply pins on M9, routing to $top_layer" }

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Clock port behind a pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# Repeaters that repair may put on a chain: buffers and inverters
proc repeater_output {inst} {
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|INV)} $master]} { return "" }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} { return "" }
    return [list [$output getNet] [string match INV* $master]]
}

# Scan inputs fed by a net through repeaters, each with the inversions on the way
proc scan_loads {net {inversions 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list $inst $inversions]
        } elseif {[[$iterm getMTerm] getName] eq "A"} {
            set next [repeater_output $inst]
            if {$next ne ""} {
                lappend found {*}[scan_loads [lindex $next 0] [expr {$inversions + [lindex $next 1]}]]
            }
        }
    }
    return $found
}

# Output ports fed by a net through repeaters, each with the inversions on
# the way. A chain's last flop can also drive a functional output.
proc port_loads {net {inversions 0}} {
    set found {}
    foreach bterm [$net getBTerms] { lappend found [list [$bterm getName] $inversions] }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "A"} continue
        set next [repeater_output [$iterm getInst]]
        if {$next ne ""} {
            lappend found {*}[port_loads [lindex $next 0] [expr {$inversions + [lindex $next 1]}]]
        }
    }
    return $found
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend scan_flops $inst }
}
foreach inst $scan_flops { set on_chain($inst) -1 }

set chain_faults 0
for {set index 0} {$index < 16} {incr index} {
    set wanted [expr {$index == 15 ? "hclk" : "core_clk"}]
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set last ""
    set ended ""
    while {$net ne "NULL"} {
        set port {}
        foreach candidate [port_loads $net] {
            if {[lindex $candidate 0] eq "scan_out\[$index\]"} { set port $candidate }
        }
        if {$port ne ""} {
            set ended [lindex $port 0]
            if {[lindex $port 1] % 2} {
                fail "chain $index: an odd number of inverters before scan_out\[$index\]"
                incr chain_faults
            }
            break
        }
        set next [scan_loads $net]
        if {[llength $next] != 1} {
            fail "chain $index: [llength $next] scan inputs after [expr {$last eq {} ? {scan_in} : [$last getName]}]"
            incr chain_faults
            break
        }
        lassign [lindex $next 0] inst inversions
        if {$inversions % 2} {
            fail "chain $index: an odd number of inverters before [$inst getName]"
            incr chain_faults
        }
        if {![info exists on_chain($inst)] || $on_chain($inst) >= 0} {
            fail "chain $index: [$inst getName] is no scan flop or is on two chains"
            incr chain_faults
            break
        }
        set on_chain($inst) $index
        set domain [clock_port [$inst findITerm CLK]]
        if {$domain ne $wanted} {
            fail "chain $index: [$inst getName] is clocked by '$domain', not $wanted"
            incr chain_faults
        }
        incr length
        set last $inst
        set net [[$inst findITerm QN] getNet]
    }
    if {$ended eq ""} {
        fail "chain $index does not reach scan_out\[$index\]"
        incr chain_faults
        continue
    }

    # The last flop must not be a synchronizer's first stage, one fed
    # straight by a flop of the other clock.
    set source [driver_of [[$last findITerm D] getNet]]
    while {$source ne "" && [regexp {^(BUF|HB)} [[[$source getInst] getMaster] getName]]} {
        set source [driver_of [[[$source getInst] findITerm A] getNet]]
    }
    if {$source ne "" && [regexp {^(SDF|DFF|ASYNC)} [[[$source getInst] getMaster] getName]] &&
        [clock_port [[$source getInst] findITerm CLK]] ne $wanted} {
        fail "chain $index ends on the synchronizer first stage [$last getName]"
        incr chain_faults
    }
    puts [format "      chain %2d: %5d flops on %s" $index $length $wanted]
}

set missing 0
foreach inst $scan_flops {
    if {$on_chain($inst) < 0} { incr missing }
}
foreach inst [$block getInsts] {
    if {[string match DFFHQN* [[$inst getMaster] getName]]} {
        fail "[$inst getName] is a flop without scan"
        incr chain_faults
    }
}
if {$missing} {
    fail "$missing scan flops on no chain"
} elseif {!$chain_faults} {
    pass "16 chains hold all [llength $scan_flops] scan flops, each on one clock"
}

# scan_en reaches every scan enable through its own buffer tree.
set enable_net [[$block findBTerm scan_en] getNet]
set port_loads [llength [$enable_net getITerms]]
set direct 0
foreach iterm [$enable_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SE"} { incr direct }
}
if {$direct > 32} {
    fail "scan_en drives $direct scan enables without buffers"
} else {
    pass "scan_en drives $port_loads pins at the port, the rest through its buffer tree"
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
if {$failures} {
    puts "Floorplan check: $failures failures"
    exit 1
}
puts "Floorplan check: all targets held"
