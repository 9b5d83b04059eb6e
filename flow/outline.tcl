# =============================================================================
# outline.tcl  Fixed die and core of the frozen outline
# =============================================================================

# The outline was derived from the first LANES = 8 netlist and frozen with the
# RTL. It no longer follows the netlist, so that netlist changes leave the die,
# the pins and the LEF where they are.
set die_width   259.578
set die_height  194.670
set margin      2.160
set row_height  0.270
set site_width  0.054

set core_width  [expr {$die_width - 2.0 * $margin}]
set core_height [expr {$die_height - 2.0 * $margin}]
set rows  [expr {$core_height / $row_height}]
set sites [expr {$core_width / $site_width}]
if {abs($rows - round($rows)) > 1e-6 || abs($sites - round($sites)) > 1e-6} {
    error [format "core %.3f x %.3f um is not whole rows and sites" $core_width $core_height]
}

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# -----------------------------------------------------------------------------
# Starting utilization of this netlist
# -----------------------------------------------------------------------------
# Flops are counted as the scan flops that replace them after the floorplan.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set db    [ord::get_db]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive flavor]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

puts [format "Outline: die %.3f x %.3f um, core %.3f x %.3f um (%d rows of %d sites)" \
    $die_width $die_height $core_width $core_height [expr {round($rows)}] [expr {round($sites)}]]
puts [format "Outline: cells %.1f um2, macros %.1f um2, starting utilization %.2f%%" \
    $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
