# =============================================================================
# vt_recover.tcl  Slower threshold voltage on paths with slack
# =============================================================================

# Repair picks SLVT and LVT wherever it sizes for speed, also on paths that
# end far inside the period. On the routed design each such cell takes the
# next slower flavour where its paths keep the setup floor at the slow
# corner. The flavours share their footprint and pins, so the wires stay.
# The clock network and fixed cells keep their flavour, because their timing
# sets skew. A register moves only where the hold slack at its data inputs
# keeps a floor, since its hold time changes with the flavour.
set block [ord::get_db_block]
set setup_floor $::env(VT_SETUP_FLOOR_PS)
set hold_floor  $::env(VT_HOLD_FLOOR_PS)

proc slower_master {master} {
    set name [$master getName]
    if {[regsub {_SL$} $name {_L} slower] || [regsub {_L$} $name {_R} slower]} {
        return [[ord::get_db] findMaster $slower]
    }
    return NULL
}

proc flavour {name} {
    if {[string match *_SL $name]} { return SLVT }
    if {[string match *_L $name]} { return LVT }
    if {[string match *_R $name]} { return RVT }
    return other
}

proc output_slack {inst} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set slack [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_max]
        if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

proc input_hold_slack {inst} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {D SI} || [$iterm getNet] eq "NULL"} continue
        set slack [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_min]
        if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

proc flavour_counts {} {
    set counts [dict create SLVT 0 LVT 0 RVT 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        set kind [flavour $name]
        if {$kind ne "other" && ![regexp {^(TAPCELL|FILLER|DECAP)} $name]} { dict incr counts $kind }
    }
    return $counts
}

# -----------------------------------------------------------------------------
# Candidates
# -----------------------------------------------------------------------------
# Cells on the port paths move only where their paths keep a higher floor,
# because the port budgets and the scan shift period are timed on these paths,
# and the flow takes one reference register for the port budgets at both
# corners, where sign-off takes one for each.
proc stops_cone {inst} {
    expr {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|ASYNC|ICG)} [[$inst getMaster] getName]]}
}

# Cells between a port and the first register, forward from the inputs and
# backward from the outputs
proc port_cone {} {
    set block [ord::get_db_block]
    set found {}
    set front {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        lappend front [list [$bterm getIoType] $net]
    }
    set seen {}
    while {[llength $front]} {
        set front [lassign $front entry]
        lassign $entry direction net
        if {[dict exists $seen "$direction [$net getName]"]} continue
        dict set seen "$direction [$net getName]" 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[stops_cone $inst]} continue
            if {$direction eq "INPUT" && [$iterm isOutputSignal]} continue
            if {$direction eq "OUTPUT" && ![$iterm isOutputSignal]} continue
            dict set found [$inst getName] 1
            foreach other [$inst getITerms] {
                set next [$other getNet]
                if {$next eq "NULL" || [$next getSigType] ne "SIGNAL"} continue
                if {$direction eq "INPUT" && [$other isOutputSignal]} { lappend front [list INPUT $next] }
                if {$direction eq "OUTPUT" && [$other isInputSignal]} { lappend front [list OUTPUT $next] }
            }
        }
    }
    return $found
}
set port_cells [port_cone]

set candidates {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isDoNotTouch]} continue
    if {[regexp {^(ICG|DLL|TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    if {[slower_master $master] eq "NULL"} continue
    if {[regexp {^(SDF|DFF|ASYNC)} [$master getName]]} {
        if {[input_hold_slack $inst] >= $hold_floor} { lappend candidates $inst }
        continue
    }
    set clock 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clock 1 }
    }
    if {!$clock} { lappend candidates $inst }
}
set port_floor $::env(VT_PORT_SETUP_FLOOR_PS)

# Revision B's patch adds a gate to each tile's zmax select ahead of the T3
# bound registers (specification section 14.2), and its ECO stage repairs
# setup on its own extraction where the patched paths fall under its margin;
# a cell that repair widened there moved, which the frozen check counts. The
# paths into the registers named by VT_ECO_REGISTERS keep a higher floor.
set eco_floor $::env(VT_ECO_SETUP_FLOOR_PS)
set eco_ends {}
foreach pattern $::env(VT_ECO_REGISTERS) {
    lappend eco_ends {*}[get_pins -quiet -hierarchical "$pattern/D"]
}
if {![llength $eco_ends]} { error "Threshold voltage: no register matches VT_ECO_REGISTERS" }
puts "Threshold voltage: [llength $eco_ends] data pins of revision B's patched registers keep $eco_floor ps"
puts "Threshold voltage: before [flavour_counts], [llength $candidates] cells may change, [dict size $port_cells] of them on port paths"
set hold_before [worst_slack -min]
puts [format "Threshold voltage: setup %.2f ps, hold %.2f ps before" [worst_slack -max] $hold_before]

# -----------------------------------------------------------------------------
# Passes from the widest slack down
# -----------------------------------------------------------------------------
# Each pass moves every cell whose paths keep the threshold one flavour down,
# then times the design again. The moved cells on paths under the floor go
# back one flavour, round by round, and where none is on them, those on the
# nets of these paths, because a slower edge at a side input slows the output
# edge of the cell on the path too. Paths that were under the floor before
# hold no moved cell, so they keep their slack.
set moved {}
foreach threshold $::env(VT_PASS_SLACKS_PS) {
    set chosen {}
    foreach inst $candidates {
        set slower [slower_master [$inst getMaster]]
        set floor $threshold
        if {[dict exists $port_cells [$inst getName]]} { set floor [expr {max($threshold, $port_floor)}] }
        if {$slower eq "NULL" || [output_slack $inst] < $floor} continue
        lappend chosen [list $inst $slower]
    }
    foreach entry $chosen {
        lassign $entry inst slower
        dict lappend moved [string map {\\ ""} [$inst getName]] [list $inst [$inst getMaster]]
        $inst swapMaster $slower
    }
    set returned 0
    while {1} {
        set back {}
        set beside {}
        set under [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
                       -slack_max $setup_floor]
        lappend under {*}[find_timing_paths -path_delay max -from [all_inputs] -group_path_count 2000 \
                              -endpoint_path_count 1 -slack_max $port_floor]
        lappend under {*}[find_timing_paths -path_delay max -to [all_outputs] -group_path_count 2000 \
                              -endpoint_path_count 1 -slack_max $port_floor]
        if {[llength $eco_ends]} {
            lappend under {*}[find_timing_paths -path_delay max -to $eco_ends -group_path_count 2000 \
                                  -endpoint_path_count 1 -slack_max $eco_floor]
        }
        foreach path $under {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin is_port]} continue
                set key [get_full_name [get_property $pin instance]]
                if {[dict exists $moved $key]} { dict set back $key 1 }
                if {[get_property $pin direction] ne "output"} continue
                set nets [get_nets -quiet -of_objects [get_pins -quiet -of_objects \
                    [get_property $pin instance] -filter "direction==input"]]
                foreach other [get_pins -quiet -of_objects [concat [get_nets -quiet -of_objects $pin] $nets]] {
                    if {[get_property $other is_port]} continue
                    set key [get_full_name [get_property $other instance]]
                    if {[dict exists $moved $key]} { dict set beside $key 1 }
                }
            }
        }
        if {[dict size $back] == 0} { set back $beside }
        if {[dict size $back] == 0} break
        foreach key [dict keys $back] {
            set steps [dict get $moved $key]
            lassign [lindex $steps end] inst master
            $inst swapMaster $master
            if {[llength $steps] > 1} {
                dict set moved $key [lrange $steps 0 end-1]
            } else {
                dict unset moved $key
            }
        }
        incr returned [dict size $back]
    }
    puts [format "Threshold voltage: pass at %s ps, %d cells moved, %d taken back, setup %.2f ps" \
        $threshold [llength $chosen] $returned [worst_slack -max]]
}

# Registers back where hold fell
if {[worst_slack -min] < $hold_before - 0.5} {
    set returned 0
    dict for {key steps} $moved {
        lassign [lindex $steps 0] inst master
        if {![regexp {^(SDF|DFF|ASYNC)} [$master getName]]} continue
        $inst swapMaster $master
        dict unset moved $key
        incr returned
    }
    puts "Threshold voltage: hold fell, $returned registers taken back"
}

puts "Threshold voltage: after [flavour_counts], [dict size $moved] cells changed"
puts [format "Threshold voltage: setup %.2f ps, hold %.2f ps after" [worst_slack -max] [worst_slack -min]]
