# =============================================================================
# eco_netlist.tcl  Queries and gate edits for the revision B patch
# =============================================================================

# -----------------------------------------------------------------------------
# Lookup
# -----------------------------------------------------------------------------

# Instance names are compared without the escapes that the database keeps
# before brackets.
proc eco_plain_name {inst} {
    return [string map {\\ ""} [$inst getName]]
}

proc eco_registers {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isSequential] && [string match $pattern [eco_plain_name $inst]]} {
            lappend found $inst
        }
    }
    if {[llength $found] == 0} {
        error "no register matches $pattern"
    }
    return $found
}

proc eco_register {pattern} {
    set found [eco_registers $pattern]
    if {[llength $found] != 1} {
        error "[llength $found] registers match $pattern, expected one"
    }
    return [lindex $found 0]
}

proc eco_pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "[eco_plain_name $inst] has no net on $pin"
    }
    return [$iterm getNet]
}

# Output of a register, with the polarity of its stored bit
proc eco_register_output {inst} {
    foreach pin {Q QN} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            return [list [$iterm getNet] [expr {$pin eq "QN"}]]
        }
    }
    error "[eco_plain_name $inst] drives no net"
}

proc eco_outputs {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

proc eco_is_endpoint {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] || [$master isBlock]}]
}

# -----------------------------------------------------------------------------
# Three-valued evaluation of Liberty functions
# -----------------------------------------------------------------------------

proc eco_function {master pin} {
    set key $master/$pin
    if {![info exists ::eco_functions($key)]} {
        set lib_pin [lindex [get_lib_pins -quiet */$master/$pin] 0]
        if {$lib_pin eq ""} {
            error "no Liberty pin $key"
        }
        set ::eco_functions($key) [get_property $lib_pin function]
    }
    return $::eco_functions($key)
}

proc eco_and {a b} {
    if {$a eq "0" || $b eq "0"} { return 0 }
    if {$a eq "1" && $b eq "1"} { return 1 }
    return x
}

proc eco_or {a b} {
    if {$a eq "1" || $b eq "1"} { return 1 }
    if {$a eq "0" && $b eq "0"} { return 0 }
    return x
}

proc eco_not {a} {
    return [string map {0 1 1 0} $a]
}

proc eco_xor {a b} {
    if {$a eq "x" || $b eq "x"} { return x }
    return [expr {$a ^ $b}]
}

# Recursive descent over the tokens in ::eco_tokens, with + below ^ below
# * (or juxtaposition) below ! and the postfix '
proc eco_parse_or {} {
    set value [eco_parse_xor]
    while {[lindex $::eco_tokens $::eco_at] in {+ |}} {
        incr ::eco_at
        set value [eco_or $value [eco_parse_xor]]
    }
    return $value
}

proc eco_parse_xor {} {
    set value [eco_parse_and]
    while {[lindex $::eco_tokens $::eco_at] eq "^"} {
        incr ::eco_at
        set value [eco_xor $value [eco_parse_and]]
    }
    return $value
}

proc eco_parse_and {} {
    set value [eco_parse_not]
    while 1 {
        set token [lindex $::eco_tokens $::eco_at]
        if {$token in {* &}} {
            incr ::eco_at
        } elseif {$token eq "" || $token in {+ | ^ )}} {
            break
        }
        set value [eco_and $value [eco_parse_not]]
    }
    return $value
}

proc eco_parse_not {} {
    set token [lindex $::eco_tokens $::eco_at]
    incr ::eco_at
    if {$token eq "!"} {
        return [eco_not [eco_parse_not]]
    }
    if {$token eq "("} {
        set value [eco_parse_or]
        if {[lindex $::eco_tokens $::eco_at] ne ")"} {
            error "unbalanced function: $::eco_tokens"
        }
        incr ::eco_at
    } elseif {$token in {0 1}} {
        set value $token
    } elseif {[dict exists $::eco_pins $token]} {
        set value [dict get $::eco_pins $token]
    } else {
        error "unknown term '$token' in function: $::eco_tokens"
    }
    while {[lindex $::eco_tokens $::eco_at] eq "'"} {
        incr ::eco_at
        set value [eco_not $value]
    }
    return $value
}

proc eco_evaluate {function pins} {
    set ::eco_tokens [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]} $function]
    set ::eco_at 0
    set ::eco_pins $pins
    set value [eco_parse_or]
    if {$::eco_at != [llength $::eco_tokens]} {
        error "unparsed function: $function"
    }
    return $value
}

# Value of each net in the fan-out cone of the given nets, as far as it is
# decided by them. The array holds 0 or 1 for decided nets.
proc eco_propagate {values_name start} {
    upvar $values_name values
    set queue {}
    dict for {net value} $start {
        set values($net) $value
        lappend queue $net
    }
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [eco_is_endpoint $inst]} continue
            set pins {}
            foreach input [$inst getITerms] {
                if {![$input isInputSignal]} continue
                set input_net [$input getNet]
                set value x
                if {$input_net ne "NULL" && [info exists values($input_net)]} {
                    set value $values($input_net)
                }
                dict set pins [[$input getMTerm] getName] $value
            }
            set master [[$inst getMaster] getName]
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                set out_net [$output getNet]
                set value [eco_evaluate [eco_function $master [[$output getMTerm] getName]] $pins]
                if {$value ne "x" && ![info exists values($out_net)]} {
                    set values($out_net) $value
                    lappend queue $out_net
                }
            }
        }
    }
}

# -----------------------------------------------------------------------------
# Fan-out cones
# -----------------------------------------------------------------------------

# Combinational fan-out cone of the given nets, as a list of nets
proc eco_cone {nets} {
    set seen [dict create]
    set queue $nets
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && ![eco_is_endpoint $inst]} {
                lappend queue {*}[eco_outputs $inst]
            }
        }
    }
    return [dict keys $seen]
}

# Classes of the endpoints that a net reaches: target for a functional input
# of a register matching ::eco_target, other for any other register, macro or
# port. Scan inputs are not functional.
proc eco_reach {net} {
    if {[info exists ::eco_reach($net)]} {
        return $::eco_reach($net)
    }
    set ::eco_reach($net) {}
    set reach {}
    if {[llength [$net getBTerms]] > 0} {
        lappend reach other
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[eco_is_endpoint $inst]} {
            if {[[$iterm getMTerm] getName] in {SI SE}} continue
            if {[string match $::eco_target [eco_plain_name $inst]]} {
                lappend reach target
            } else {
                lappend reach other
            }
        } else {
            foreach out_net [eco_outputs $inst] {
                lappend reach {*}[eco_reach $out_net]
            }
        }
    }
    set ::eco_reach($net) [lsort -unique $reach]
    return $::eco_reach($net)
}

# -----------------------------------------------------------------------------
# New cells
# -----------------------------------------------------------------------------

proc eco_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "no master $name"
    }
    return $master
}

# Centre of the cells that drive the given nets, where a new cell is placed
# before legalisation
proc eco_centre {nets} {
    set x 0
    set y 0
    set count 0
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set box [[$iterm getInst] getBBox]
            incr x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr y [expr {([$box yMin] + [$box yMax]) / 2}]
            incr count
        }
    }
    if {$count == 0} {
        error "no driver to place beside"
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# A new cell whose inputs join existing nets and whose output drives a new
# net. Returns that net.
proc eco_gate {master_name name inputs} {
    set block [ord::get_db_block]
    lassign [eco_centre [dict values $inputs]] x y
    set inst [odb::dbInst_create $block [eco_master $master_name] $name]
    set output [odb::dbNet_create $block ${name}_out]
    foreach {pin net} $inputs {
        [$inst findITerm $pin] connect $net
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $output
        }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::eco_new_cells $inst
    lappend ::eco_touched_nets {*}[dict values $inputs] $output
    return $output
}

# A tie cell beside one cell, driving the given inputs of that cell
proc eco_tie {inst pins value} {
    set block [ord::get_db_block]
    set master_name [expr {$value ? $::eco_tie_high : $::eco_tie_low}]
    set name eco_tie_[llength $::eco_new_cells]
    set tie [odb::dbInst_create $block [eco_master $master_name] $name]
    set net [odb::dbNet_create $block ${name}_out]
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    foreach pin $pins {
        set iterm [$inst findITerm $pin]
        lappend ::eco_touched_nets [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
    }
    set origin [$inst getLocation]
    $tie setLocation {*}$origin
    $tie setPlacementStatus PLACED
    lappend ::eco_new_cells $tie
    lappend ::eco_touched_nets $net
}
