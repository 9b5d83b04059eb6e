# =============================================================================
# check_macros.tcl  Macro legality after macro placement
# =============================================================================

set block  [ord::get_db_block]
set core   [$block getCoreArea]
set macros [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
}]

set faults 0
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        puts "Macro [$inst getName] is not fixed ([$inst getPlacementStatus])"
        incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "Macro [$inst getName] lies outside the core"
        incr faults
    }
    foreach other $macros {
        if {$other eq $inst || [$other getName] < [$inst getName]} continue
        set next [$other getBBox]
        if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] &&
            [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
            puts "Macros [$inst getName] and [$other getName] overlap"
            incr faults
        }
    }
}
if {$faults} {
    error "$faults macro placement faults"
}
puts "Macros: [llength $macros] placed legally"
