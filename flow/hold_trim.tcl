# =============================================================================
# hold_trim.tcl  Hold cells that the detailed routes left without a purpose
# =============================================================================

# Hold repair before the detailed routes, and the routed repair on nets whose
# buffers it had just taken out, both time some nets on estimated wires that
# are shorter than their routes. On the routes such paths keep far more hold
# slack than the margin, and the slow corner pays that delay again in setup:
# in release 1.1 the west capture band kept up to 41 ps of hold slack at the
# fast corner on the flops with the least setup slack there.
#
# Each hold cell is taken out where every path through it keeps the trim
# floor of hold slack at each corner without the cell's own delay on that
# path, and a reserve for the wire that replaces it. The slow corner's floor is
# the higher one, because sign-off's slow corner holds hold slack above the
# typical and fast corners' figures. Taking a buffer out puts its load on the
# driver: where the driver has other loads whose setup slack at the slow
# corner then falls under the setup floor, the cell is put back in its place. The timer is updated after each removal, so the cells of one chain share
# the slack between them. The caller routes the changed nets again and repairs
# what falls under the margin.
set ::trim_floor [dict create slow $::env(HOLD_TRIM_SLOW_FLOOR_PS) fast $::env(HOLD_TRIM_FAST_FLOOR_PS)]
set trim_floor $::trim_floor
set trim_reserve $::env(HOLD_TRIM_RESERVE_PS)
set trim_setup_floor $::env(HOLD_TRIM_SETUP_FLOOR_PS)

# Hold slack through a pin at one corner, and the delay from the cell's input
# to its output on that path; an empty list where no path runs through it.
proc trim_hold_through {inst corner} {
    set name [$inst getName]
    set out [get_pins $name/Y]
    set paths [find_timing_paths -path_delay min -corner $corner -through $out -group_path_count 1]
    if {![llength $paths]} { return {} }
    set path [lindex $paths 0]
    set at_in ""
    set at_out ""
    foreach point [get_property $path points] {
        set pin [get_full_name [get_property $point pin]]
        if {$pin eq "$name/A"} { set at_in [get_property $point arrival] }
        if {$pin eq "$name/Y"} { set at_out [get_property $point arrival] }
    }
    if {$at_in eq "" || $at_out eq ""} { return {} }
    return [list [get_property $path slack] [expr {$at_out - $at_in}]]
}

set trim_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
    if {[$inst isFixed]} continue
    lappend trim_cells $inst
}

# The pin that drives the cell's input, with the number of loads on its net
proc trim_driver {inst} {
    set net [[$inst findITerm A] getNet]
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        } else {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] { set driver [get_ports [$bterm getName]] }
    return [list $driver $loads]
}

set trim_removed {}
set trim_kept 0
set trim_restored 0
foreach inst $trim_cells {
    set fits 1
    foreach corner {slow fast} {
        set found [trim_hold_through $inst $corner]
        if {![llength $found]} { set fits 0; break }
        lassign $found slack delay
        if {$slack - $delay - $trim_reserve < [dict get $trim_floor $corner]} { set fits 0; break }
    }
    if {!$fits} { incr trim_kept; continue }
    set name [$inst getName]
    lassign [trim_driver $inst] driver loads
    set master [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    set sinks {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {![$iterm isOutputSignal]} { lappend sinks "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    }
    set setup_before [get_property $driver slack_max]
    # remove_buffers with no instance takes out every buffer
    if {[llength [get_cells $name]] != 1} { error "hold trim: $name is not one instance" }
    remove_buffers [get_cells $name]
    # The cell's load now hangs on its driver. Where that driver's other
    # paths fall under the setup floor, the cell goes back in its place.
    set setup_after [get_property $driver slack_max]
    if {$loads > 1 && $setup_after < $trim_setup_floor && $setup_after < $setup_before} {
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        insert_buffer -buffer_cell $master -load_pins [get_pins $sinks] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name trimback -net_name trimback
        incr trim_restored
        incr trim_kept
        continue
    }
    lappend trim_removed $name
}
puts "Hold trim: [llength $trim_removed] of [llength $trim_cells] hold cells taken out, $trim_kept kept ($trim_restored put back for setup)"

# -----------------------------------------------------------------------------
# Smaller hold cells where a whole one is too much
# -----------------------------------------------------------------------------
# Where taking a cell out would leave too little hold slack, a cell of less
# delay may still fit. On paths under the resize bound of setup slack at the
# slow corner, each remaining hold cell, and any delay cell, takes the cell of
# the given list that leaves the least hold slack above the floors at both
# corners. Hold repair also turns port buffers into delay cells, which on a
# long wire cost the slow corner far more than they give the fast one. Each
# choice is timed on the cell's own wires, so it keeps only a small reserve.
# trim_resize runs twice: here with every delay cell and small buffer, where
# the detailed placer makes room for a wider cell and the caller routes again,
# and after the threshold voltage stage with the flavours of the cell's own
# type, which share its footprint and leave the routes as they are.
set ::trim_resize_bound $::env(HOLD_TRIM_RESIZE_SETUP_PS)
set ::trim_swap_reserve $::env(HOLD_TRIM_SWAP_RESERVE_PS)

# Hold slack through the cell at both corners, or an empty list
proc trim_slacks {inst} {
    set slacks {}
    foreach corner {slow fast} {
        set found [trim_hold_through $inst $corner]
        if {![llength $found]} { return {} }
        lappend slacks [lindex $found 0]
    }
    return $slacks
}

proc trim_fits {slacks floor reserve} {
    expr {[llength $slacks] == 2 && [lindex $slacks 0] - $reserve >= [dict get $floor slow] \
          && [lindex $slacks 1] - $reserve >= [dict get $floor fast]}
}

# The cells that a cell may become: every delay cell and small buffer, or with
# flavours_only the flavours of its own type.
proc trim_choices {master flavours_only} {
    if {$flavours_only} {
        if {![regexp {^(.+_ASAP7_75t_)(R|L|SL)$} [$master getName] -> stem]} { return {} }
        set names [lmap tag {R L SL} { string cat $stem $tag }]
    } else {
        set names {}
        foreach type {HB4xp67 HB3xp67 HB2xp67 HB1xp67 BUFx2 BUFx3 BUFx4} {
            foreach tag {R L SL} { lappend names ${type}_ASAP7_75t_$tag }
        }
    }
    set found {}
    foreach name $names {
        set choice [[ord::get_db] findMaster $name]
        if {$choice ne "NULL" && $choice ne $master} { lappend found $choice }
    }
    return $found
}

proc trim_resize {flavours_only} {
    upvar #0 trim_floor floor trim_swap_reserve reserve trim_resize_bound bound
    set resized 0
    foreach inst [[ord::get_db_block] getInsts] {
        set original [$inst getMaster]
        if {![regexp {^(hold[0-9]+|trimback.*)$} [$inst getName]] && ![regexp {^HB} [$original getName]]} continue
        if {![regexp {^(BUF|HB)} [$original getName]]} continue
        if {[get_property [get_pins "[$inst getName]/Y"] slack_max] >= $bound} continue
        set best $original
        set best_fast [lindex [trim_slacks $inst] 1]
        if {$best_fast eq "" || $best_fast - $reserve < [dict get $floor fast] + 0.5} continue
        foreach master [trim_choices $original $flavours_only] {
            $inst swapMaster $master
            set slacks [trim_slacks $inst]
            if {[trim_fits $slacks $floor $reserve] && [lindex $slacks 1] < $best_fast} {
                set best $master
                set best_fast [lindex $slacks 1]
            }
        }
        $inst swapMaster $best
        if {$best ne $original} { incr resized }
    }
    return $resized
}

puts "Hold trim: [trim_resize 0] hold and delay cells of less delay"
