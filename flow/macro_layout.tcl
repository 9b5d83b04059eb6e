# =============================================================================
# macro_layout.tcl  Macro positions from the core outline
# =============================================================================

# Block instances whose names match the pattern, in name order
proc find_macros_named {pattern} {
    set named {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend named [list [$inst getName] $inst]
        }
    }
    return [lmap entry [lsort -dictionary -index 0 $named] { lindex $entry 1 }]
}

# Returns a dict: inst -> {x y orientation} in um, plus the keys north_gap
# (its low and high x) and queue_east (the east end of the queue row).
proc macro_layout {} {
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set core  [$block getCoreArea]
    set core_lx [expr {double([$core xMin]) / $dbu}]
    set core_ly [expr {double([$core yMin]) / $dbu}]
    set core_ux [expr {double([$core xMax]) / $dbu}]
    set core_uy [expr {double([$core yMax]) / $dbu}]
    set site_width 0.054
    set row_height 0.270
    set min_gap    14.0
    set abutment   [expr {4 * $site_width}]

    set banks [find_macros_named *depth*]

    # Each queue pair holds one half of the record from both banks, so a write
    # bit reaches both its macros, and a read bit its bank multiplexer, at one
    # channel.
    set queue [concat [find_macros_named *queue*u_low*] [find_macros_named *queue*u_high*]]
    if {[llength $banks] != 8 || [llength $queue] != 4} {
        error "expected 8 depth banks and 4 queue macros, found [llength $banks] and [llength $queue]"
    }

    # -------------------------------------------------------------------------
    # Depth banks
    # -------------------------------------------------------------------------
    # Four facing pairs flush with the north edge. The first bank of a pair is
    # mirrored, so both pin edges face the pair's channel. Pairs stand back to
    # back, four sites apart, with a gap at the middle for the north pins.
    set master       [[lindex $banks 0] getMaster]
    set bank_width   [expr {double([$master getWidth]) / $dbu}]
    set bank_height  [expr {double([$master getHeight]) / $dbu}]
    set channel      $::env(BANK_CHANNEL_UM)
    set pair_width   [expr {2.0 * $bank_width + $channel + $abutment}]
    set middle_gap   $channel
    set row_width    [expr {4.0 * $pair_width + $middle_gap}]
    set side_gap     [expr {($core_ux - $core_lx - $row_width) / 2.0}]
    if {$side_gap < $min_gap} {
        error [format "depth banks need %.1f um of core width" [expr {$row_width + 2 * $min_gap}]]
    }
    set bank_y [expr {$core_ly + floor(($core_uy - $core_ly - $bank_height) / $row_height) * $row_height}]

    set layout {}
    set x [expr {$core_lx + $side_gap}]
    for {set pair 0} {$pair < 4} {incr pair} {
        if {$pair == 2} {
            dict set layout north_gap [list $x [expr {$x + $middle_gap}]]
            set x [expr {$x + $middle_gap}]
        }
        set left  [lindex $banks [expr {2 * $pair}]]
        set right [lindex $banks [expr {2 * $pair + 1}]]
        set left_x  [expr {$site_width * ceil($x / $site_width)}]
        set right_x [expr {$site_width * ceil(($left_x + $bank_width + $channel) / $site_width)}]
        dict set layout $left  [list $left_x  $bank_y MY]
        dict set layout $right [list $right_x $bank_y R0]
        set x [expr {$right_x + $bank_width + $abutment}]
    }

    # -------------------------------------------------------------------------
    # Primitive queue
    # -------------------------------------------------------------------------
    # Two facing pairs, the low and the high half of the record, in a row flush
    # with the south edge, starting after the band of capture registers along
    # the west pins.
    set master       [[lindex $queue 0] getMaster]
    set queue_width  [expr {double([$master getWidth]) / $dbu}]
    set queue_height [expr {double([$master getHeight]) / $dbu}]
    set channel      $::env(QUEUE_CHANNEL_UM)
    set pair_width   [expr {2.0 * $queue_width + $channel + $abutment}]
    set between      [expr {$bank_y - $core_ly - $queue_height}]
    if {$between < $min_gap} {
        error [format "queue and depth banks leave only %.1f um between them" $between]
    }

    set x [expr {$core_lx + $::env(WEST_BAND_UM)}]
    for {set pair 0} {$pair < 2} {incr pair} {
        set left  [lindex $queue [expr {2 * $pair}]]
        set right [lindex $queue [expr {2 * $pair + 1}]]
        set left_x  [expr {$site_width * ceil($x / $site_width)}]
        set right_x [expr {$site_width * ceil(($left_x + $queue_width + $channel) / $site_width)}]
        dict set layout $left  [list $left_x  $core_ly MY]
        dict set layout $right [list $right_x $core_ly R0]
        set x [expr {$right_x + $queue_width + $abutment}]
    }
    dict set layout queue_east $x
    if {$core_ux - $x < $min_gap} {
        error "the queue row leaves no room east of it"
    }
    return $layout
}
