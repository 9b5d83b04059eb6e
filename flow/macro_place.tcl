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
# Each bank pair's channel, between its two macros from west to east, gets a
# soft blockage, so global placement keeps it for the pin escapes. Repair
# buffers may still go there.
#
# A queue pair's channel is where its two macros' read buses meet the merge
# logic in front of the output registers. With a soft blockage there, global
# placement put that logic and the registers beyond the outer macro, and the
# buses of both macros crossed it on M6, the one horizontal layer above it,
# which overflowed global route at the low pin edge. The queue channels hold
# the placement density under a share instead, so the merge logic can sit
# between the pin edges. Like the strips below, these partial blockages serve
# global placement alone.
set queue_density $::env(QUEUE_CHANNEL_DENSITY)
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
        if {$pattern eq "*queue*"} {
            $blockage setMaxDensity $queue_density
            puts [format "Queue channel: density at most %s%% from %.3f to %.3f um" $queue_density \
                [expr {double([$left_box xMax]) / $dbu}] [expr {double([$right_box xMin]) / $dbu}]]
        } else {
            $blockage setSoft
        }
    }
}

# -----------------------------------------------------------------------------
# Middle gap
# -----------------------------------------------------------------------------
# The gap between the two middle bank pairs faces the backs of both banks, so
# logic placed there is reached only over the banks, where M6 is the one
# horizontal layer. The gap gets a soft blockage, which keeps the table logic
# below the bank row and leaves the gap to the north pins and the clock root.
lassign [dict get $layout north_gap] gap_low gap_high
set banks [find_macros_named *depth*]
set bank_low  [tcl::mathfunc::min {*}[lmap inst $banks { [$inst getBBox] yMin }]]
set bank_high [tcl::mathfunc::max {*}[lmap inst $banks { [$inst getBBox] yMax }]]
set gap_west [tcl::mathfunc::max {*}[lmap inst $banks {
    expr {[[$inst getBBox] xMax] <= $gap_high * $dbu ? [[$inst getBBox] xMax] : 0}
}]]
set gap_east [tcl::mathfunc::min {*}[lmap inst $banks {
    expr {[[$inst getBBox] xMin] >= $gap_low * $dbu ? [[$inst getBBox] xMin] : 1e12}
}]]
set blockage [odb::dbBlockage_create $block $gap_west $bank_low [expr {int($gap_east)}] $bank_high]
$blockage setSoft
puts [format "Middle gap: soft blockage %.3f to %.3f um, %.3f to %.3f um" \
    [expr {double($gap_west) / $dbu}] [expr {double($gap_east) / $dbu}] \
    [expr {double($bank_low) / $dbu}] [expr {double($bank_high) / $dbu}]]

# -----------------------------------------------------------------------------
# Channel mouths
# -----------------------------------------------------------------------------
# Below each bank channel the read and write buses of two banks fan out to the
# table logic, and global route overflowed there. A soft blockage of the
# channel's width keeps a short band under each mouth free of placed logic,
# which also leaves room there for later changes to the table logic.
set mouth_depth [expr {int($::env(CHANNEL_MOUTH_UM) * $dbu)}]
set banks [lmap entry [lsort -integer -index 0 [lmap inst $banks {
    list [[$inst getBBox] xMin] $inst
}]] { lindex $entry 1 }]
foreach {left right} $banks {
    set left_box  [$left getBBox]
    set right_box [$right getBBox]
    set blockage [odb::dbBlockage_create $block [$left_box xMax] \
        [expr {$bank_low - $mouth_depth}] [$right_box xMin] $bank_low]
    $blockage setSoft
}

# -----------------------------------------------------------------------------
# Strips beside the channel mouths
# -----------------------------------------------------------------------------
# Below each band the two banks' read buses turn west to the merge logic, and
# global route still overflowed by a track there. A partial blockage from the
# bank edge on each side of the mouth down past the band holds placement
# density under the set share, so the buses find room to turn. The strips
# serve global placement alone and are taken out before detailed placement,
# which would treat them as hard.
set strip_width   [expr {int($::env(MOUTH_STRIP_UM) * $dbu)}]
set strip_depth   [expr {int($::env(MOUTH_STRIP_DEPTH_UM) * $dbu)}]
set strip_density $::env(MOUTH_STRIP_DENSITY)
foreach {left right} $banks {
    set left_box  [$left getBBox]
    set right_box [$right getBBox]
    set blockage [odb::dbBlockage_create $block [expr {[$left_box xMax] - $strip_width}] \
        [expr {$bank_low - $mouth_depth - $strip_depth}] [expr {[$right_box xMin] + $strip_width}] \
        [expr {$bank_low - $mouth_depth}]]
    $blockage setMaxDensity $strip_density
    puts [format "Channel mouth: density strip at most %s%% from %.3f to %.3f um, %.3f to %.3f um" \
        $strip_density [expr {double([$left_box xMax] - $strip_width) / $dbu}] \
        [expr {double([$right_box xMin] + $strip_width) / $dbu}] \
        [expr {double($bank_low - $mouth_depth - $strip_depth) / $dbu}] \
        [expr {double($bank_low - $mouth_depth) / $dbu}]]
}
