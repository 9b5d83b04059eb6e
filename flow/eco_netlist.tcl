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

# A target register matches one of the patterns in ::eco_target or is one of
# the names in ::eco_target_names.
proc eco_is_target {inst} {
    set name [eco_plain_name $inst]
    if {[info exists ::eco_target_names] && [dict exists $::eco_target_names $name]} {
        return 1
    }
    foreach pattern $::eco_target {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Targets and netlist edits invalidate the reach of every net
proc eco_set_targets {patterns {names {}}} {
    set ::eco_target $patterns
    set ::eco_target_names [dict create]
    foreach name $names {
        dict set ::eco_target_names $name 1
    }
    array unset ::eco_reach
}

# Classes of the endpoints that a net reaches: target for a functional input
# of a target register, other for any other register, macro or port. Scan
# inputs are not functional.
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
            if {[eco_is_target $inst]} {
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
# Spare cells
# -----------------------------------------------------------------------------

proc eco_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "no master $name"
    }
    return $master
}

proc eco_centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Centre of the cells that drive the given nets
proc eco_centre {nets} {
    set points [eco_driver_points $nets]
    if {[llength $points] == 0} {
        error "no driver to place beside"
    }
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc eco_driver_points {nets} {
    set points {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend points [eco_centre_of [$iterm getInst]]
            }
        }
    }
    return $points
}

# A spare is free while its output is open. A spare register is free while
# its D input is on one of its cluster's low ties.
proc eco_spare_is_free {inst} {
    if {[[$inst getMaster] isSequential]} {
        set net [[$inst findITerm D] getNet]
        return [expr {$net ne "NULL" && [regexp {^spare_\d+_tielo\d+_out$} [$net getName]]}]
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}

proc eco_spares_load {} {
    set ::eco_spares {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^spare_\d+_} [$inst getName]] && ![string match TIELO* [[$inst getMaster] getName]]
                && [eco_spare_is_free $inst]} {
            lappend ::eco_spares $inst
        }
    }
    if {[llength $::eco_spares] == 0} {
        error "no free spare cell"
    }
    puts "Spares: [llength $::eco_spares] free"
}

proc eco_spare_take {inst} {
    set at [lsearch -exact $::eco_spares $inst]
    set ::eco_spares [lreplace $::eco_spares $at $at]
    $inst setDoNotTouch 0
    lappend ::eco_new_cells $inst
}

# Input and output pins of a master, and the truth table of its one output
# over the inputs in name order
proc eco_signal_pins {master direction} {
    set pins {}
    foreach mterm [[eco_master $master] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq $direction} {
            lappend pins [$mterm getName]
        }
    }
    return [lsort $pins]
}

proc eco_table {master} {
    if {![info exists ::eco_tables($master)]} {
        set inputs  [eco_signal_pins $master INPUT]
        set outputs [eco_signal_pins $master OUTPUT]
        if {[llength $outputs] != 1} {
            error "$master has [llength $outputs] outputs, a spare has one"
        }
        set function [eco_function $master [lindex $outputs 0]]
        set table {}
        for {set row 0} {$row < (1 << [llength $inputs])} {incr row} {
            set pins {}
            foreach pin $inputs bit [lrange [lreverse [split [format %0*b [llength $inputs] $row] ""]] 0 end] {
                dict set pins $pin $bit
            }
            lappend table [eco_evaluate $function $pins]
        }
        set ::eco_tables($master) [list $inputs [lindex $outputs 0] $table]
    }
    return $::eco_tables($master)
}

proc eco_permutations {items} {
    if {[llength $items] <= 1} {
        return [list $items]
    }
    set result {}
    foreach item $items {
        set rest [lsearch -all -inline -exact -not $items $item]
        foreach tail [eco_permutations $rest] {
            lappend result [concat [list $item] $tail]
        }
    }
    return $result
}

# Pin map from a master's inputs to a spare master's inputs under which the
# spare computes the same function, or with invert set its complement.
# Empty where there is none.
proc eco_pin_map {master spare invert} {
    set key $master/$spare/$invert
    if {[info exists ::eco_pin_maps($key)]} {
        return $::eco_pin_maps($key)
    }
    lassign [eco_table $master] inputs - table
    lassign [eco_table $spare] spare_inputs - spare_table
    set found {}
    if {[llength $inputs] == [llength $spare_inputs]} {
        if {$invert} {
            set table [lmap value $table { eco_not $value }]
        }
        set ones [llength [lsearch -all -exact $table 1]]
        if {$ones == [llength [lsearch -all -exact $spare_table 1]]} {
            foreach order [eco_permutations $spare_inputs] {
                set shifts [lmap pin $order { lsearch -exact $spare_inputs $pin }]
                set match 1
                for {set row 0} {$row < [llength $table]} {incr row} {
                    set spare_row 0
                    set bit 0
                    foreach shift $shifts {
                        if {($row >> $bit) & 1} { set spare_row [expr {$spare_row | (1 << $shift)}] }
                        incr bit
                    }
                    if {[lindex $table $row] ne [lindex $spare_table $spare_row]} {
                        set match 0
                        break
                    }
                }
                if {$match} {
                    foreach pin $inputs spare_pin $order { dict set found $pin $spare_pin }
                    break
                }
            }
        }
    }
    set ::eco_pin_maps($key) $found
    return $found
}

proc eco_distance {inst location} {
    return [expr {double([eco_wire $inst [list $location]]) / [[ord::get_db_block] getDefUnits]}]
}

# Estimated wire from a spare to the pins that it will join
proc eco_wire {inst points} {
    lassign [eco_centre_of $inst] x y
    set length 0
    foreach point $points {
        incr length [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    }
    return $length
}

# Free spares within reach of a location, as {wire inst pin_map}, shortest
# wire first
proc eco_spare_choices {master location points invert} {
    set reach [expr {$::env(ECO_SPARE_REACH_UM) * [[ord::get_db_block] getDefUnits]}]
    set inputs [eco_signal_pins $master INPUT]
    lassign $location x y
    set choices {}
    foreach inst $::eco_spares {
        if {[[$inst getMaster] isSequential]} continue
        lassign [eco_centre_of $inst] sx sy
        if {abs($sx - $x) + abs($sy - $y) > $reach} continue
        set spare [[$inst getMaster] getName]
        if {[llength $inputs] == 0} {
            if {$invert || [llength [eco_signal_pins $spare INPUT]] > 0
                    || [lindex [eco_table $master] 2] ne [lindex [eco_table $spare] 2]} continue
            set map {}
        } else {
            set map [eco_pin_map $master $spare $invert]
            if {[dict size $map] == 0} continue
        }
        lappend choices [list [eco_wire $inst $points] $inst $map]
    }
    return [lsort -integer -index 0 $choices]
}

proc eco_spare_output {inst net} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $net
            return
        }
    }
}

# Inputs of a spare leave its cluster's ties for the given nets
proc eco_spare_inputs {inst pin_nets} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            lappend ::eco_touched_nets $old
            $iterm disconnect
        }
    }
    dict for {pin net} $pin_nets {
        [$inst findITerm $pin] connect $net
        lappend ::eco_touched_nets $net
    }
}

# A gate of the given master, made of the free spare of its function that
# gives the shortest wire to its drivers and the given loads, or else of a
# spare of the complement and a spare inverter. Drivers of the early nets do
# not count, so that their wire is the long one. Its inputs join existing nets
# and its output drives a new net, which is returned.
proc eco_gate {master_name name inputs {location {}} {load_points {}} {early {}}} {
    set block [ord::get_db_block]
    if {$location eq ""} {
        set location [eco_centre [dict values $inputs]]
    }
    set timed {}
    foreach net [dict values $inputs] {
        if {$net ni $early} { lappend timed $net }
    }
    set points [concat [eco_driver_points $timed] $load_points [list $location]]
    set output [odb::dbNet_create $block ${name}_out]

    set choices [eco_spare_choices $master_name $location $points 0]
    set complements [eco_spare_choices $master_name $location $points 1]
    set capacity [format "%d free within reach, %d more as complement and inverter" \
        [llength $choices] [llength $complements]]
    if {[llength $choices]} {
        lassign [lindex $choices 0] wire inst map
        eco_spare_take $inst
        set pin_nets [dict create]
        foreach {pin net} $inputs { dict set pin_nets [dict get $map $pin] $net }
        eco_spare_inputs $inst $pin_nets
        eco_spare_output $inst $output
        puts [format "Spare for %s (%s): %s (%s), %.1f um away, %s" $name $master_name \
            [$inst getName] [[$inst getMaster] getName] [eco_distance $inst $location] $capacity]
        lappend ::eco_touched_nets $output
        return $output
    }

    set choices $complements
    set inverters [eco_spare_choices $::eco_inverter $location [list $location] 0]
    if {[llength $choices] && [llength $inverters]} {
        lassign [lindex $choices 0] wire inst map
        set inverter [lindex $inverters 0 1]
        eco_spare_take $inst
        eco_spare_take $inverter
        set middle [odb::dbNet_create $block ${name}_complement]
        set pin_nets [dict create]
        foreach {pin net} $inputs { dict set pin_nets [dict get $map $pin] $net }
        eco_spare_inputs $inst $pin_nets
        eco_spare_output $inst $middle
        eco_spare_inputs $inverter [dict create [lindex [eco_signal_pins [[$inverter getMaster] getName] INPUT] 0] $middle]
        eco_spare_output $inverter $output
        puts [format "Spare for %s (%s): %s (%s) and %s, %.1f um away, %s" $name $master_name \
            [$inst getName] [[$inst getMaster] getName] [$inverter getName] [eco_distance $inst $location] $capacity]
        lappend ::eco_touched_nets $output
        return $output
    }
    lassign $location x y
    error [format "no free spare for %s (%s) within %s um of (%.1f, %.1f)" $name $master_name \
        $::env(ECO_SPARE_REACH_UM) [expr {double($x) / [$block getDefUnits]}] [expr {double($y) / [$block getDefUnits]}]]
}

# The nearest free spare delay cell, or else buffer, goes in front of an
# input that misses hold.
proc eco_spare_delay {iterm} {
    set block [ord::get_db_block]
    set reach [expr {$::env(ECO_SPARE_REACH_UM) * [$block getDefUnits]}]
    set location [eco_centre_of [$iterm getInst]]
    set net [$iterm getNet]
    set best ""
    foreach inst $::eco_spares {
        set master [[$inst getMaster] getName]
        if {![regexp {^(HB|BUF)} $master]} continue
        set wire [eco_wire $inst [concat [list $location] [eco_driver_points [list $net]]]]
        if {[string match HB* $master]} { set wire [expr {$wire - $reach}] }
        if {[eco_wire $inst [list $location]] > $reach} continue
        if {$best eq "" || $wire < [lindex $best 0]} { set best [list $wire $inst] }
    }
    if {$best eq ""} {
        error "no free spare delay cell or buffer within $::env(ECO_SPARE_REACH_UM) um of [eco_plain_name [$iterm getInst]]"
    }
    set inst [lindex $best 1]
    eco_spare_take $inst
    set output [odb::dbNet_create $block "[$inst getName]_hold"]
    eco_spare_inputs $inst [dict create A $net]
    eco_spare_output $inst $output
    $iterm disconnect
    $iterm connect $output
    lappend ::eco_touched_nets $output
    puts "Spare for hold at [eco_plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]: [$inst getName]"
}

# A spare high or low tie within reach of one cell drives the given inputs of
# that cell. A low tie of a cluster serves as it is; a high tie is taken.
proc eco_tie {inst pins value} {
    set block [ord::get_db_block]
    set location [eco_centre_of $inst]
    if {$value} {
        set net [eco_gate $::eco_tie_high eco_tie_[llength $::eco_new_cells] {} $location]
    } else {
        set best ""
        foreach net [$block getNets] {
            if {![regexp {^spare_\d+_tielo\d+_out$} [$net getName]]} continue
            set driver [[eco_driver $net] getInst]
            set wire [eco_wire $driver [list $location]]
            if {$best eq "" || $wire < [lindex $best 0]} { set best [list $wire $net] }
        }
        set net [lindex $best 1]
    }
    foreach pin $pins {
        set iterm [$inst findITerm $pin]
        lappend ::eco_touched_nets [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
    }
    lappend ::eco_touched_nets $net
}

# -----------------------------------------------------------------------------
# Copies of registers
# -----------------------------------------------------------------------------

# Parity of a cell with one input and one output, from its Liberty function:
# 0 for a buffer, 1 for an inverter, empty for any other cell
proc eco_repeater_parity {inst} {
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend inputs $iterm }
        if {[$iterm isOutputSignal]} { lappend outputs $iterm }
    }
    if {[llength $inputs] != 1 || [llength $outputs] != 1 || [eco_is_endpoint $inst]} {
        return ""
    }
    set pin      [[lindex $inputs 0] getMTerm]
    set function [eco_function [[$inst getMaster] getName] [[[lindex $outputs 0] getMTerm] getName]]
    set low      [eco_evaluate $function [dict create [$pin getName] 0]]
    set high     [eco_evaluate $function [dict create [$pin getName] 1]]
    if {$low eq "0" && $high eq "1"} { return 0 }
    if {$low eq "1" && $high eq "0"} { return 1 }
    return ""
}

proc eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Register behind a net through buffers and inverters, with the parity of the
# net against the register's output. Empty where another cell drives it.
proc eco_register_behind {net} {
    set parity 0
    while 1 {
        set driver [eco_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential]} {
            return [list $inst $parity]
        }
        set step [eco_repeater_parity $inst]
        if {$step eq ""} {
            return ""
        }
        set parity [expr {$parity ^ $step}]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
}

# Cells whose outputs load only the D input of a register or other such
# cells, from the D input backwards
proc eco_private_cone {register} {
    set d_iterm [$register findITerm D]
    set private [dict create]
    set rejected [dict create]
    set changed 1
    while {$changed} {
        set changed 0
        set queue [list [$d_iterm getNet]]
        set seen [dict create]
        while {[llength $queue] > 0} {
            set queue [lassign $queue net]
            if {[dict exists $seen $net]} continue
            dict set seen $net 1
            set driver [eco_driver $net]
            if {$driver eq ""} continue
            set inst [$driver getInst]
            if {[eco_is_endpoint $inst]} continue
            if {![dict exists $private $inst]} {
                set only_cone 1
                foreach out_net [eco_outputs $inst] {
                    if {[llength [$out_net getBTerms]] > 0} { set only_cone 0 }
                    foreach iterm [$out_net getITerms] {
                        if {![$iterm isInputSignal]} continue
                        set load [$iterm getInst]
                        if {!($iterm eq $d_iterm || [dict exists $private $load])} { set only_cone 0 }
                    }
                }
                if {!$only_cone} continue
                dict set private $inst 1
                set changed 1
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend queue [$iterm getNet]
                }
            }
        }
    }
    return [dict keys $private]
}

# Clock source of a register: the port or the clock gate behind its clock pin
# through the tree's buffers and inverters, with the parity of the path
proc eco_clock_source {inst} {
    set net [eco_pin_net $inst CLK]
    set parity 0
    while 1 {
        if {[llength [$net getBTerms]] > 0} {
            return [list [[lindex [$net getBTerms] 0] getName] $parity]
        }
        set driver [eco_driver $net]
        if {$driver eq ""} {
            error "the clock of [eco_plain_name $inst] has no source"
        }
        set cell [$driver getInst]
        set step [eco_repeater_parity $cell]
        if {$step eq ""} {
            return [list [$cell getName] $parity]
        }
        set parity [expr {$parity ^ $step}]
        foreach iterm [$cell getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
    }
}

# The free spare register nearest a neighbour register, on a leaf of the same
# clock, takes the new register's place. Its D input leaves the tie and is left
# open; its clock and its place in the scan chain stay. The register's name in
# the style of its neighbour, as synthesis of the new RTL gives it, is kept in
# ::eco_register_names for the equivalence check.
proc eco_register_beside {neighbour name} {
    set reach [expr {$::env(ECO_SPARE_REACH_UM) * [[ord::get_db_block] getDefUnits]}]
    set clock [eco_clock_source $neighbour]
    set location [eco_centre_of $neighbour]
    set best ""
    set candidates 0
    foreach inst $::eco_spares {
        if {![[$inst getMaster] isSequential]} continue
        set wire [eco_wire $inst [list $location]]
        if {$wire > $reach || [eco_clock_source $inst] ne $clock} continue
        incr candidates
        if {$best eq "" || $wire < [lindex $best 0]} { set best [list $wire $inst] }
    }
    if {$best eq ""} {
        error "no free spare register on the clock of [eco_plain_name $neighbour] ([lindex $clock 0]) within $::env(ECO_SPARE_REACH_UM) um of it for $name"
    }
    set inst [lindex $best 1]
    eco_spare_take $inst
    regsub {^.*?\[0\]} [eco_plain_name $neighbour] $name register_name
    dict set ::eco_register_names [$inst getName] $register_name
    set d_iterm [$inst findITerm D]
    lappend ::eco_touched_nets [$d_iterm getNet]
    $d_iterm disconnect
    puts [format "Spare for %s: %s, %.1f um from %s, %d free within reach" $name [$inst getName] \
        [expr {double([lindex $best 0]) / [[ord::get_db_block] getDefUnits]}] [eco_plain_name $neighbour] $candidates]
    return $inst
}

# Net of a register's output at the given parity, with an inverter where the
# parity is odd. Inverters are made once for each register.
proc eco_register_net {inst parity} {
    lassign [eco_register_output $inst] net inverted
    if {$parity == 0} {
        return $net
    }
    if {![info exists ::eco_inverted($net)]} {
        set name eco_inv_[llength $::eco_new_cells]
        set ::eco_inverted($net) [eco_gate $::eco_inverter $name [list A $net]]
    }
    return $::eco_inverted($net)
}

# The D logic of a register copied for a new register. Nets in front of the
# copied cells that come from a register in the substitution list come from
# its replacement instead, at the same parity. Every entry of the list but
# the register itself must be used, since a register on a gated clock has no
# path from its own output.
proc eco_copy_d_logic {register copy substitutions prefix} {
    set block  [ord::get_db_block]
    set cone   [eco_private_cone $register]
    set used   [dict create]
    set in_cone [dict create]
    foreach inst $cone {
        dict set in_cone $inst 1
    }

    # Nets that enter the copy
    set net_map [dict create]
    set entering {}
    foreach inst $cone {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set driver [eco_driver [$iterm getNet]]
            if {$driver eq "" || ![dict exists $in_cone [$driver getInst]]} {
                lappend entering [$iterm getNet]
            }
        }
    }
    set d_net [eco_pin_net $register D]
    set d_driver [eco_driver $d_net]
    if {$d_driver eq "" || ![dict exists $in_cone [$d_driver getInst]]} {
        lappend entering $d_net
    }
    foreach net [lsort -unique $entering] {
        set behind [eco_register_behind $net]
        if {$behind ne ""} {
            lassign $behind source parity
            if {[dict exists $substitutions $source]} {
                set replacement [dict get $substitutions $source]
                dict set net_map $net [eco_register_net $replacement $parity]
                dict set used $source 1
                puts "Copy for [eco_plain_name $copy]: [eco_plain_name $source] becomes [eco_plain_name $replacement]"
                continue
            }
        }
        dict set net_map $net $net
    }
    dict for {source replacement} $substitutions {
        if {$source ne $register && ![dict exists $used $source]} {
            error "the D logic of [eco_plain_name $register] does not read [eco_plain_name $source]"
        }
    }

    # Copied cells, each on a spare near its original, in the order of the
    # signal so that every input net is known
    set left $cone
    while {[llength $left] > 0} {
        set waiting {}
        foreach inst $left {
            set inputs [dict create]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                dict set inputs [[$iterm getMTerm] getName] [$iterm getNet]
            }
            if {0 in [lmap net [dict values $inputs] { dict exists $net_map $net }]} {
                lappend waiting $inst
                continue
            }
            dict for {pin net} $inputs { dict set inputs $pin [dict get $net_map $net] }
            set output [lindex [eco_outputs $inst] 0]
            set loads {}
            if {$output eq $d_net} { lappend loads [eco_centre_of $copy] }
            dict set net_map $output [eco_gate [[$inst getMaster] getName] ${prefix}_[llength $::eco_new_cells] \
                $inputs [eco_centre_of $inst] $loads]
        }
        if {[llength $waiting] == [llength $left]} {
            error "the D logic of [eco_plain_name $register] has a loop"
        }
        set left $waiting
    }
    set new_d [dict get $net_map $d_net]
    [$copy findITerm D] connect $new_d
    lappend ::eco_touched_nets $new_d
    puts "Copy for [eco_plain_name $copy]: [llength $cone] cells of D logic"
}

# Registers that feed the copied D logic of a register
proc eco_d_sources {register} {
    set cone [eco_private_cone $register]
    set nets [list [eco_pin_net $register D]]
    foreach inst $cone {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
    }
    set sources {}
    foreach net [lsort -unique $nets] {
        set behind [eco_register_behind $net]
        if {$behind ne ""} {
            lappend sources [lindex $behind 0]
        }
    }
    return [lsort -unique $sources]
}

# Register name without its bit index and the suffix that synthesis adds
proc eco_stem {inst} {
    regsub {(\[\d+\])?(\$.*)?$} [eco_plain_name $inst] "" stem
    return $stem
}
