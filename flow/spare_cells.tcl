# =============================================================================
# spare_cells.tcl  Spare-cell clusters fixed on a grid
# =============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}

# -----------------------------------------------------------------------------
# Cluster mix
# -----------------------------------------------------------------------------
# Name stem, master and count. The kit has no 2:1 mux, so AO22 with an
# inverter on the select stands in for one. A NAND with an inverter also
# serves as an AND, and a NOR with one as an OR. OA331 is the odd gate of the
# discard register's load enable in revision B. Two low ties serve the gates
# and one each register, whose D input placement repair would otherwise give
# a tie cell of its own.
set mix {
    reg   SDFHx1_ASAP7_75t_R     2
    inv   INVx1_ASAP7_75t_R      2
    buf   BUFx2_ASAP7_75t_R      1
    delay HB1xp67_ASAP7_75t_R    1
    nand2 NAND2x1_ASAP7_75t_R    1
    nor2  NOR2x1_ASAP7_75t_R     1
    and2  AND2x2_ASAP7_75t_R     2
    or2   OR2x2_ASAP7_75t_R      2
    and4  AND4x1_ASAP7_75t_R     1
    nand4 NAND4xp75_ASAP7_75t_R  1
    aoi21 AOI21x1_ASAP7_75t_R    1
    oai21 OAI21x1_ASAP7_75t_R    1
    ao22  AO22x1_ASAP7_75t_R     1
    xor2  XOR2x1_ASAP7_75t_R     1
    oa331 OA331x1_ASAP7_75t_R    1
    tielo TIELOx1_ASAP7_75t_R    4
    tiehi TIEHIx1_ASAP7_75t_R    1
}

set cluster_width [expr {round($::env(SPARE_CLUSTER_WIDTH_UM) * $dbu)}]
set cells {}
set total_width 0
foreach {stem master_name count} $mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "spare cells: no master $master_name" }
    for {set index 0} {$index < $count} {incr index} {
        lappend cells [list ${stem}$index $master]
        incr total_width [$master getWidth]
    }
}
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set cluster_rows [expr {int(ceil(double($total_width) / $cluster_width)) + 1}]

# -----------------------------------------------------------------------------
# Keep-out areas
# -----------------------------------------------------------------------------
# Every blockage (bank and queue channels, the middle gap, the channel mouths
# and the strips beside them), the macros, and the west capture band.
set keepout [expr {round($::env(SPARE_KEEPOUT_UM) * $dbu)}]
set core [$block getCoreArea]
set avoid {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend avoid [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend avoid [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
lappend avoid [list [$core xMin] [$core yMin] \
    [expr {[$core xMin] + round($::env(WEST_BAND_UM) * $dbu)}] [$core yMax]]

proc clear_of {box avoid margin} {
    lassign $box lx ly ux uy
    foreach area $avoid {
        lassign $area ax ay bx by
        if {$lx < $bx + $margin && $ux > $ax - $margin && $ly < $by + $margin && $uy > $ay - $margin} {
            return 0
        }
    }
    return 1
}

# -----------------------------------------------------------------------------
# Free sites
# -----------------------------------------------------------------------------
# Row segments by their y, with the spans that taps and other fixed cells hold
set segments [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] \
        [[$row getSite] getWidth] [lindex [$row getOrigin] 0]]
}
set taken [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
}

# First free x at or after x0 for a cell of the given width in the row at y,
# or "" where the row has no room before the limit
proc free_x {y x0 width limit} {
    upvar segments segments taken taken
    if {![dict exists $segments $y]} { return "" }
    foreach segment [dict get $segments $y] {
        lassign $segment lx ux orient site origin
        set x [expr {$origin + int(ceil(double(max($x0, $lx) - $origin) / $site)) * $site}]
        while {$x + $width <= min($ux, $limit)} {
            set clash ""
            if {[dict exists $taken $y]} {
                foreach span [dict get $taken $y] {
                    lassign $span sx ex
                    if {$x < $ex && $x + $width > $sx} { set clash $ex; break }
                }
            }
            if {$clash eq ""} { return [list $x $orient] }
            set x [expr {$origin + int(ceil(double($clash - $origin) / $site)) * $site}]
        }
    }
    return ""
}

# -----------------------------------------------------------------------------
# Clusters
# -----------------------------------------------------------------------------
set pitch_x [expr {round($::env(SPARE_PITCH_X_UM) * $dbu)}]
set pitch_y [expr {round($::env(SPARE_PITCH_Y_UM) * $dbu)}]
set low_rows {}
foreach y [lsort -integer [dict keys $segments]] { lappend low_rows $y }

set clusters 0
set skipped 0
set enable_net [[$block findBTerm scan_en] getNet]
for {set cy [expr {[$core yMin] + $pitch_y / 2}]} {$cy < [$core yMax]} {incr cy $pitch_y} {
    for {set cx [expr {[$core xMin] + $pitch_x / 2}]} {$cx < [$core xMax]} {incr cx $pitch_x} {
        set lx [expr {$cx - $cluster_width / 2}]
        set ly [expr {[$core yMin] + (($cy - [$core yMin]) / $row_height) * $row_height}]
        set box [list $lx $ly [expr {$lx + $cluster_width}] [expr {$ly + $cluster_rows * $row_height}]]
        if {![clear_of $box $avoid $keepout]} continue

        # Cells left to right, row by row, around the taps
        set places {}
        set y $ly
        set x $lx
        foreach cell $cells {
            lassign $cell stem master
            set place [free_x $y $x [$master getWidth] [expr {$lx + $cluster_width}]]
            while {$place eq "" && $y < [lindex $box 3]} {
                incr y $row_height
                set x $lx
                set place [free_x $y $x [$master getWidth] [expr {$lx + $cluster_width}]]
            }
            if {$place eq ""} break
            lassign $place px orient
            lappend places [list $stem $master $px $y $orient]
            dict lappend taken $y [list $px [expr {$px + [$master getWidth]}]]
            set x [expr {$px + [$master getWidth]}]
        }
        if {[llength $places] != [llength $cells]} {
            incr skipped
            continue
        }

        set name [format "spare_%02d" $clusters]
        set ties {}
        set loads {}
        set register_loads {}
        set gates {}
        foreach place $places {
            lassign $place stem master px py orient
            set inst [odb::dbInst_create $block $master ${name}_$stem]
            $inst setOrient $orient
            $inst setLocation $px $py
            $inst setPlacementStatus FIRM
            if {[string match tielo* $stem]} {
                set net [odb::dbNet_create $block ${name}_${stem}_out]
                [$inst findITerm L] connect $net
                lappend ties $net
            } elseif {[string match reg* $stem]} {
                [$inst findITerm SE] connect $enable_net
                lappend register_loads [$inst findITerm D]
            } elseif {![string match tiehi* $stem]} {
                lappend gates $inst
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} { lappend loads $iterm }
                }
            }
        }

        # Gate inputs shared out over the first two low ties
        set index 0
        foreach iterm $loads {
            $iterm connect [lindex $ties [expr {$index % 2}]]
            incr index
        }
        foreach iterm $register_loads tie [lrange $ties 2 end] {
            $iterm connect $tie
        }

        # Without this, placement's buffer removal would take the spare
        # buffers out. The registers stay free, since the tree builder stops on
        # a sink it may not touch.
        foreach inst $gates { $inst setDoNotTouch 1 }
        incr clusters
    }
}

global_connect
set count [expr {$clusters * [llength $cells]}]
set area 0.0
foreach cell $cells {
    set master [lindex $cell 1]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "Spare cells: %d clusters of %d cells on a %.1f x %.1f um grid, %d cells, %.1f um2" \
    $clusters [llength $cells] $::env(SPARE_PITCH_X_UM) $::env(SPARE_PITCH_Y_UM) $count \
    [expr {$clusters * $area}]]
if {$skipped} {
    puts "Spare cells: $skipped grid points clear of the keep-out areas had no room"
}

source [file join [file dirname [info script]] check_supply.tcl]
