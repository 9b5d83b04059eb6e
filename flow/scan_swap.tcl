# =============================================================================
# scan_swap.tcl  Replace flops by their scan twins
# =============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Scan enable net
# -----------------------------------------------------------------------------
set enable_port [$block findBTerm scan_en]
set enable_net  [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    $enable_port connect $enable_net
}

# -----------------------------------------------------------------------------
# Swap
# -----------------------------------------------------------------------------
# SDFHx has the pins of DFFHQNx and adds SE and SI, so each flop is rebuilt
# under its own name with the same connections. The synchronizer flops with an
# asynchronous reset have no twin and stay off the chains.
proc swap_to_scan {inst twin enable_net} {
    set block [ord::get_db_block]
    set name  [$inst getName]
    set nets  {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    $inst rename "${name}_unscanned"
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $enable_net
    odb::dbInst_destroy $inst
}

set swapped 0
set kept    {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $name -> drive flavor]} {
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
        if {$twin eq "NULL"} {
            error "no scan twin for [$inst getName] ($name)"
        }
        swap_to_scan $inst $twin $enable_net
        incr swapped
    } elseif {[regexp {^(DFF|DHL|DLL|ASYNC)} $name]} {
        lappend kept "[$inst getName] ($name)"
    }
}

puts "Scan: $swapped flops swapped to scan flops"
foreach entry $kept {
    puts "Scan: not on a chain: $entry"
}
