# =============================================================================
# outline.tcl  Die and core from the netlist area
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# -----------------------------------------------------------------------------
# Area at the start of placement
# -----------------------------------------------------------------------------
# Flops are counted as the scan flops that replace them after the floorplan.
set db [ord::get_db]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $name -> drive flavor]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# -----------------------------------------------------------------------------
# Core and die
# -----------------------------------------------------------------------------
set site_width  0.054
set row_height  0.270
set margin      $::env(CORE_MARGIN_UM)
set aspect      $::env(OUTLINE_ASPECT)
set core_target [expr {($cell_area + $macro_area) * 100.0 / $::env(STARTING_UTILIZATION)}]

# Die height h solves (aspect*h - 2m)(h - 2m) = core area.
set a $aspect
set b [expr {-2.0 * $margin * ($aspect + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_target}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

set rows  [expr {int(round(($die_height - 2.0 * $margin) / $row_height))}]
set sites [expr {int(round(($aspect * $die_height - 2.0 * $margin) / $site_width))}]
set core_width  [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width   [expr {$core_width + 2.0 * $margin}]
set die_height  [expr {$core_height + 2.0 * $margin}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]

puts [format "Outline: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "Outline: die %.3f x %.3f um, core %.3f x %.3f um (%d rows)" \
    $die_width $die_height $core_width $core_height $rows]
puts [format "Outline: starting utilization %.2f%%, aspect %.4f" \
    $utilization [expr {$die_width / $die_height}]]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
