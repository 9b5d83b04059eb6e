# =============================================================================
# spare_inventory.tcl  Spare cells by type, use and region
# =============================================================================

# Arguments come from the environment: INVENTORY_DB and INVENTORY_OUT.
read_db $::env(INVENTORY_DB)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# A spare gate is taken once its output drives a net, and a spare register
# once its D input has left its cluster's tie. Low ties serve the cluster.
proc spare_taken {inst} {
    if {[[$inst getMaster] isSequential]} {
        set net [[$inst findITerm D] getNet]
        return [expr {$net eq "NULL" || ![regexp {^spare_\d+_tielo\d+_out$} [$net getName]]}]
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return 1 }
    }
    return 0
}

# The port or clock gate behind a register's clock pin, through the tree
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} { return [[lindex [$net getBTerms] 0] getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "undriven" }
        if {![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} { return [$driver getName] }
        set net [[$driver findITerm A] getNet]
    }
    return "none"
}

# -----------------------------------------------------------------------------
# Regions
# -----------------------------------------------------------------------------
# The band between the queue row and the bank row, and the two areas east of
# those rows
set bank_low  1e12
set queue_top 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[string match *depth* [$inst getName]]} {
        set bank_low [expr {min($bank_low, [$box yMin])}]
    } else {
        set queue_top [expr {max($queue_top, [$box yMax])}]
    }
}
if {$queue_top == 0 || $bank_low == 1e12} { error "spare inventory: no bank or queue macro" }

proc region {inst} {
    set y [lindex [$inst getLocation] 1]
    if {$y >= $::bank_low} { return "east of the banks" }
    if {$y < $::queue_top} { return "east of the queue" }
    return "middle band"
}

# -----------------------------------------------------------------------------
# Count
# -----------------------------------------------------------------------------
set types [dict create]
set regions [dict create]
set clocks [dict create]
set clusters [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(spare_\d+)_} [$inst getName] -> cluster]} continue
    set master [[$inst getMaster] getName]
    if {[string match TIELO* $master]} continue
    dict set clusters $cluster 1
    set use [expr {[spare_taken $inst] ? "taken" : "free"}]
    set type [regsub {_ASAP7_75t_.*$} $master ""]
    dict incr types "$type $use"
    dict incr types "$type all"
    dict incr regions "[region $inst]|$use"
    dict incr regions "[region $inst]|all"
    if {[string match SDF* $master]} {
        dict incr clocks "[string map {\\ {}} [clock_source $inst]]|$use"
    }
}
if {[dict size $clusters] == 0} { error "spare inventory: no spare cell in $::env(INVENTORY_DB)" }

set out [open $::env(INVENTORY_OUT) w]
proc line {out text} {
    puts $text
    puts $out $text
}
line $out [format "%-10s %6s %6s %6s" Type Spares Taken Free]
set totals {0 0 0}
foreach key [lsort [dict keys $types "* all"]] {
    set type [lindex $key 0]
    set all [dict get $types "$type all"]
    set taken [expr {[dict exists $types "$type taken"] ? [dict get $types "$type taken"] : 0}]
    set free [expr {[dict exists $types "$type free"] ? [dict get $types "$type free"] : 0}]
    line $out [format "%-10s %6d %6d %6d" $type $all $taken $free]
    set totals [list [expr {[lindex $totals 0] + $all}] [expr {[lindex $totals 1] + $taken}] [expr {[lindex $totals 2] + $free}]]
}
line $out [format "%-10s %6d %6d %6d" Total {*}$totals]
line $out ""
line $out [format "%-20s %6s %6s %6s" Region Spares Taken Free]
foreach region {"middle band" "east of the banks" "east of the queue"} {
    set values {}
    foreach use {all taken free} {
        lappend values [expr {[dict exists $regions "$region|$use"] ? [dict get $regions "$region|$use"] : 0}]
    }
    line $out [format "%-20s %6d %6d %6d" $region {*}$values]
}
line $out ""
line $out [format "%-52s %6s %6s" "Register clock" Taken Free]
foreach source [lsort -unique [lmap key [dict keys $clocks] { lindex [split $key |] 0 }]] {
    set taken [expr {[dict exists $clocks "$source|taken"] ? [dict get $clocks "$source|taken"] : 0}]
    set free [expr {[dict exists $clocks "$source|free"] ? [dict get $clocks "$source|free"] : 0}]
    line $out [format "%-52s %6d %6d" $source $taken $free]
}
close $out
puts "Spare inventory: [dict size $clusters] clusters, [lindex $totals 0] spares, [lindex $totals 1] taken"
