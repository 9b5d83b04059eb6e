# =============================================================================
# port_setup.tcl  Faster cells on the paths of the named input ports
# =============================================================================

# Scan shift mode times the paths from the east input bin_ready at the scan
# period, so the worst setup slack of that mode at every corner follows the
# function-mode slack of these paths. Release 1.1 left them up to 7 ps under
# release 1.0's. The west capture band's inputs are the block's worst setup
# paths at the slow and at the fast corner, each set by a few bits. Each entry
# of PORT_SETUP_PORTS names ports, a corner and a floor. The cells on a path
# from such a port that ends under the floor at that corner are made faster in
# two steps, both of which keep the hold slack through each cell above its
# floor:
#
#   port_sizes     another drive strength of the same function and flavour,
#                  while the routes are open (the caller legalizes and routes);
#   port_flavours  the next faster flavour, on the final routes, which the
#                  flavours' shared footprint leaves in place.
#
# Hold cells, registers, clock gates and the clock network keep their cells.
proc port_hold_through {inst} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set slack [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_min]
        if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

proc port_worst {port corner} {
    set paths [find_timing_paths -path_delay max -corner $corner -from $port -group_path_count 1]
    if {![llength $paths]} { error "port setup: no path from $port" }
    return [get_property [lindex $paths 0] slack]
}

# Ports of each entry whose worst path at its corner lies under its floor,
# as {port corner floor}
proc port_entries {} {
    set entries {}
    foreach {pattern corner floor} $::env(PORT_SETUP_PORTS) {
        set ports [get_ports $pattern]
        if {![llength $ports]} { error "port setup: no port matches $pattern" }
        foreach port $ports {
            if {[port_worst $port $corner] < $floor} { lappend entries [list $port $corner $floor] }
        }
    }
    return $entries
}

# The cells that may change on the paths from a port under the floor
proc port_cells {port corner floor} {
    set block [ord::get_db_block]
    set found {}
    foreach path [find_timing_paths -path_delay max -corner $corner -from $port \
                      -group_path_count 200 -endpoint_path_count 1 -slack_max $floor] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
            set inst [$block findInst [get_full_name [get_property $pin instance]]]
            if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
            if {[regexp {^hold[0-9]+$} [$inst getName]]} continue
            if {[regexp {^(SDF|DFF|ASYNC|ICG|DLL)} [[$inst getMaster] getName]]} continue
            if {$inst ni $found} { lappend found $inst }
        }
    }
    return $found
}

proc port_sizes {} {
    set hold_floor $::env(VT_HOLD_FLOOR_PS)
    set masters {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] { lappend masters [$master getName] }
    }
    foreach entry [port_entries] {
        lassign $entry port corner floor
        set before [port_worst $port $corner]
        set resized 0
        foreach inst [port_cells $port $corner $floor] {
            set original [$inst getMaster]
            if {![regexp {^(.+)x[0-9p]+f?(_ASAP7_75t_(R|L|SL))$} [$original getName] -> function tail]} continue
            set best $original
            set best_slack [port_worst $port $corner]
            foreach name [lsearch -all -inline -regexp $masters "^${function}x\[0-9p\]+f?${tail}\$"] {
                set master [[ord::get_db] findMaster $name]
                if {$master eq $original} continue
                $inst swapMaster $master
                set slack [port_worst $port $corner]
                if {$slack > $best_slack + 0.2 && [port_hold_through $inst] >= $hold_floor} {
                    set best $master
                    set best_slack $slack
                }
            }
            $inst swapMaster $best
            if {$best ne $original} { incr resized }
        }
        puts [format "Port setup: %s from %.2f to %.2f ps at the %s corner, %d cells of another drive" \
            [get_full_name $port] $before [port_worst $port $corner] $corner $resized]
    }
}

proc port_faster_flavour {master} {
    set name [$master getName]
    if {[regsub {_L$} $name {_SL} faster] || [regsub {_R$} $name {_L} faster]} {
        return [[ord::get_db] findMaster $faster]
    }
    return NULL
}

proc port_flavours {} {
    set hold_floor $::env(VT_HOLD_FLOOR_PS)
    foreach entry [port_entries] {
        lassign $entry port corner floor
        set before [port_worst $port $corner]
        set swapped 0
        set refused 0
        for {set round 0} {$round < 10} {incr round} {
            set changed 0
            foreach inst [port_cells $port $corner $floor] {
                set master [$inst getMaster]
                set faster [port_faster_flavour $master]
                if {$faster eq "NULL"} continue
                $inst swapMaster $faster
                if {[port_hold_through $inst] < $hold_floor} {
                    $inst swapMaster $master
                    incr refused
                    continue
                }
                incr swapped
                incr changed
            }
            if {!$changed} break
        }
        puts [format "Port setup: %s from %.2f to %.2f ps at the %s corner, %d cells faster, %d kept for hold" \
            [get_full_name $port] $before [port_worst $port $corner] $corner $swapped $refused]
    }
}
