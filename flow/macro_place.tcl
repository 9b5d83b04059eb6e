# =============================================================================
# macro_place.tcl  Depth banks and queue macros by the data flow
# =============================================================================

source [file join [file dirname [info script]] macro_layout.tcl]
set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set layout [macro_layout]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
dict for {inst place} $layout {
    if {$inst in {north_gap queue_east}} continue
    lassign $place x y orientation
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    puts [format "Macro %-60s %-3s at %9.3f %9.3f" [$inst getName] $orientation $x $y]
}

# -----------------------------------------------------------------------------
# Pin channels
# -----------------------------------------------------------------------------
# Each pair's channel, between its two macros from west to east, gets a soft
# blockage, so global placement keeps it for the pin escapes. Repair buffers
# may still go there.
foreach pattern {*depth* *queue*} {
    set macros [lmap entry [lsort -integer -index 0 [lmap inst [find_macros_named $pattern] {
        list [[$inst getBBox] xMin] $inst
    }]] { lindex $entry 1 }]
    foreach {left right} $macros {
        set left_box  [$left getBBox]
        set right_box [$right getBBox]
        set blockage [odb::dbBlockage_create $block [$left_box xMax] \
            [expr {max([$left_box yMin], [$right_box yMin])}] [$right_box xMin] \
            [expr {min([$left_box yMax], [$right_box yMax])}]]
        $blockage setSoft
    }
}
