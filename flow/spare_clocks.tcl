# =============================================================================
# spare_clocks.tcl  Spare registers onto their neighbours' clocks
# =============================================================================

# A spare register takes the clock of registers near its cluster, so that the
# tree gets it as a sink of a leaf there and a later change can use it as a
# register of that clock. The first register of a cluster takes the clock
# that most of its nearest registers share. The depth table's and the walker's
# stages sit side by side on clock gates of their own, so the second takes,
# of the other clocks that several registers around the cluster share, the one
# with the fewest spare registers so far.
set block [ord::get_db_block]
set neighbours $::env(SPARE_CLOCK_NEIGHBOURS)

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set registers {}
set spares [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[regexp {^(spare_\d+)_reg\d+$} [$inst getName] -> cluster]} {
        dict lappend spares $cluster $inst
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL"} { lappend registers [list {*}[centre $inst] $net] }
}
if {[llength $registers] == 0} { error "spare clocks: no clocked register" }

proc clock_counts {registers x y count} {
    set by_distance [lsort -real -index 0 [lmap register $registers {
        lassign $register rx ry net
        list [expr {hypot($rx - $x, $ry - $y)}] $net
    }]]
    set counts [dict create]
    foreach entry [lrange $by_distance 0 [expr {$count - 1}]] {
        dict incr counts [lindex $entry 1]
    }
    return [lsort -integer -decreasing -stride 2 -index 1 $counts]
}

set spare_count [dict create]
set second {}
set hooked 0
foreach cluster [lsort [dict keys $spares]] {
    set insts [lmap entry [lsort -index 0 [lmap inst [dict get $spares $cluster] {
        list [$inst getName] $inst
    }]] { lindex $entry 1 }]
    lassign [centre [lindex $insts 0]] x y
    set first [lindex [clock_counts $registers $x $y $neighbours] 0]
    [[lindex $insts 0] findITerm CLK] connect $first
    dict incr spare_count $first
    incr hooked
    lappend second [list [lindex $insts 1] $x $y $first]
}
foreach entry $second {
    lassign $entry inst x y first
    if {$inst eq ""} continue
    set best $first
    set best_spares ""
    foreach {net count} [clock_counts $registers $x $y [expr {2 * $neighbours}]] {
        if {$net eq $first || $count < $::env(SPARE_CLOCK_SHARE)} continue
        set spares_now [expr {[dict exists $spare_count $net] ? [dict get $spare_count $net] : 0}]
        if {$best_spares eq "" || $spares_now < $best_spares} {
            set best $net
            set best_spares $spares_now
        }
    }
    [$inst findITerm CLK] connect $best
    dict incr spare_count $best
    incr hooked
}
puts "Spare clocks: $hooked spare registers on [dict size $spare_count] clocks"

source [file join [file dirname [info script]] scan_stitch.tcl]
