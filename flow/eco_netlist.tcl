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
# net, placed at the given location or else among its drivers. Returns that
# net.
proc eco_gate {master_name name inputs {location {}}} {
    set block [ord::get_db_block]
    if {$location eq ""} {
        set location [eco_centre [dict values $inputs]]
    }
    lassign $location x y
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

# A new register beside a neighbour register, of the same master and on the
# same clock and scan enable nets. Its D input is left open.
proc eco_register_beside {neighbour name} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [$neighbour getMaster] $name]
    if {$inst eq "NULL"} {
        error "cannot create register $name"
    }
    foreach pin {CLK SE} {
        set net [eco_pin_net $neighbour $pin]
        [$inst findITerm $pin] connect $net
        lappend ::eco_touched_nets $net
    }
    set output [odb::dbNet_create $block "[string map {. _ $ _} $name]_qn"]
    [$inst findITerm QN] connect $output
    $inst setLocation {*}[$neighbour getLocation]
    $inst setPlacementStatus PLACED
    lappend ::eco_new_cells $inst
    lappend ::eco_touched_nets $output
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

    # Copied cells, each on the place of its original
    foreach inst $cone {
        set name ${prefix}_[llength $::eco_new_cells]
        set cell [odb::dbInst_create $block [$inst getMaster] $name]
        foreach out_net [eco_outputs $inst] {
            dict set net_map $out_net [odb::dbNet_create $block ${name}_out]
        }
        $cell setLocation {*}[$inst getLocation]
        $cell setPlacementStatus PLACED
        lappend ::eco_new_cells $cell
        set copies($inst) $cell
    }
    foreach inst $cone {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set new_net [dict get $net_map $net]
            [$copies($inst) findITerm [[$iterm getMTerm] getName]] connect $new_net
            lappend ::eco_touched_nets $new_net
        }
    }
    set new_d [dict get $net_map $d_net]
    [$copy findITerm D] connect $new_d
    lappend ::eco_touched_nets $new_d
    puts "Copy for [eco_plain_name $copy]: [llength $cone] cells of D logic"
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# Scan loads of a net: SI inputs and scan output ports, directly or through
# buffers and inverters
proc eco_scan_path {net} {
    if {[llength [$net getBTerms]] > 0} {
        foreach bterm [$net getBTerms] {
            if {[string match {scan_out*} [$bterm getName]]} {
                return 1
            }
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[eco_is_endpoint $inst]} {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return 1
            }
        } elseif {[eco_repeater_parity $inst] ne ""} {
            foreach out_net [eco_outputs $inst] {
                if {[eco_scan_path $out_net]} {
                    return 1
                }
            }
        }
    }
    return 0
}

# A new scan register goes into the chain right after its neighbour: it takes
# the neighbour's output as scan input, and the next stage of the chain moves
# to its output.
proc eco_chain_after {neighbour inst} {
    lassign [eco_register_output $neighbour] net inverted
    set next {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[eco_is_endpoint $load]} {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend next $iterm
            }
        } elseif {[eco_repeater_parity $load] ne ""} {
            foreach out_net [eco_outputs $load] {
                if {[eco_scan_path $out_net]} {
                    lappend next $iterm
                    break
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match {scan_out*} [$bterm getName]]} {
            error "[eco_plain_name $neighbour] drives [$bterm getName] without a buffer"
        }
    }
    if {[llength $next] != 1} {
        error "[eco_plain_name $neighbour] has [llength $next] next chain stages, expected one"
    }
    set next [lindex $next 0]
    lassign [eco_register_output $inst] new_net
    $next disconnect
    $next connect $new_net
    [$inst findITerm SI] connect $net
    lappend ::eco_touched_nets $net $new_net
    puts "Scan: [eco_plain_name $inst] after [eco_plain_name $neighbour], before [eco_plain_name [$next getInst]]"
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

# Name of a new register in the style of its neighbour: the neighbour's
# register and bit give way to the new stem, and the suffix stays.
proc eco_discard_name {neighbour stem} {
    regsub {^.*?\[0\]} [eco_plain_name $neighbour] $stem name
    return $name
}

# Register name without its bit index and the suffix that synthesis adds
proc eco_stem {inst} {
    regsub {(\[\d+\])?(\$.*)?$} [eco_plain_name $inst] "" stem
    return $stem
}
