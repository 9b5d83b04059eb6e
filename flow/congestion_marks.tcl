#!/usr/bin/env tclsh
# =============================================================================
# congestion_marks.tcl  Overflow marks for the layout picture
# =============================================================================

# Arguments: congestion report, die height in um, um per pixel, output file
# of ImageMagick draw commands. Each overflowed gcell edge is drawn as a red
# box, four gcells wide so that it shows at this scale.
lassign $argv report die_height scale output

set channel [open $report]
set text [read $channel]
close $channel

set draw [open $output w]
puts $draw "fill none stroke blue stroke-width 4"
set count 0
foreach {- x0 y0 x1 y1} [regexp -all -inline {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text] {
    set pad 2.0
    set left   [expr {round(($x0 - $pad) / $scale)}]
    set right  [expr {round(($x1 + $pad) / $scale)}]
    set top    [expr {round(($die_height - $y1 - $pad) / $scale)}]
    set bottom [expr {round(($die_height - $y0 + $pad) / $scale)}]
    puts $draw "rectangle $left,$top $right,$bottom"
    incr count
}
close $draw
puts "$count overflowed gcell edges marked"
