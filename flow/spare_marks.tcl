#!/usr/bin/env tclsh
# =============================================================================
# spare_marks.tcl  Spare-cluster marks for the layout picture
# =============================================================================

# Arguments: routed DEF, die height in um, um per pixel, output file of
# ImageMagick draw commands. Each cluster of spare cells is drawn as a box
# around its cells.
lassign $argv def die_height scale output

set channel [open $def]
set text [read $channel]
close $channel
if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> dbu]} {
    puts stderr "spare_marks: no units in $def"
    exit 1
}

set boxes [dict create]
foreach {- cluster x y} [regexp -all -inline {\n\s*- (spare_\d+)_\S+ \S+[^;]*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)} $text] {
    set x [expr {double($x) / $dbu}]
    set y [expr {double($y) / $dbu}]
    if {[dict exists $boxes $cluster]} {
        lassign [dict get $boxes $cluster] lx ly ux uy
        dict set boxes $cluster [list [expr {min($lx, $x)}] [expr {min($ly, $y)}] [expr {max($ux, $x)}] [expr {max($uy, $y)}]]
    } else {
        dict set boxes $cluster [list $x $y $x $y]
    }
}
if {[dict size $boxes] == 0} {
    puts stderr "spare_marks: no spare cell in $def"
    exit 1
}

set draw [open $output w]
puts $draw "fill none stroke yellow stroke-width 5"
dict for {cluster box} $boxes {
    lassign $box lx ly ux uy
    set pad 1.5
    set left   [expr {round(($lx - $pad) / $scale)}]
    set right  [expr {round(($ux + $pad + 1.0) / $scale)}]
    set top    [expr {round(($die_height - $uy - $pad - 0.27) / $scale)}]
    set bottom [expr {round(($die_height - $ly + $pad) / $scale)}]
    puts $draw "rectangle $left,$top $right,$bottom"
}
close $draw
puts "[dict size $boxes] spare clusters marked"
