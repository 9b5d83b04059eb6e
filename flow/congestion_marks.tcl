#!/usr/bin/env tclsh
# =============================================================================
# congestion_marks.tcl  Overflow marks for the layout picture
# =============================================================================

# Arguments: congestion report, global route log, die height in um, um per
# pixel, output file of ImageMagick draw commands. Each overflowed gcell edge
# is drawn as a box, four gcells wide so that it shows at this scale. Global
# route writes no congestion report when nothing overflowed; the picture then
# has no marks, but only where the log's final congestion report ends with a
# total of 0 on every count.
lassign $argv report log die_height scale output

if {[file exists $report]} {
    set channel [open $report]
    set text [read $channel]
    close $channel
} else {
    set channel [open $log]
    set lines [read $channel]
    close $channel
    set at [string last "Final congestion report" $lines]
    if {$at < 0 || ![regexp {\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} \
            [string range $lines $at end] -> h v all]} {
        puts stderr "congestion_marks: no congestion report and no final total in $log"
        exit 1
    }
    if {$h != 0 || $v != 0 || $all != 0} {
        puts stderr "congestion_marks: $log gives $all overflowed edges, but $report is missing"
        exit 1
    }
    set text ""
}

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
