#!/usr/bin/env tclsh
# =============================================================================
# check_targets.tcl  Block targets that sign-off does not measure
# =============================================================================

# Arguments come from the environment: TARGETS_LIMITS, TARGETS_LEFS,
# TARGETS_FLOORPLAN_DEF, TARGETS_LAYOUT_DEF, TARGETS_ROUTED_DEF,
# TARGETS_ARRIVALS and TARGETS_LEAKAGE_LIBS (the typical Liberty files). A
# missing input fails its rows.

set aspect_target     [expr {4.0 / 3.0}]
set aspect_tolerance  0.01
set utilization       52.0
set utilization_band  1.0
set slvt_share_max    32.0
set macro_counts      {fakeram_256x128 8 fakeram7_64x256 4}
set port_skew_share   0.05
set port_skew_ps      30.0

set utilization_limit [format "%.0f%% within %.0f point" $utilization $utilization_band]
set slvt_limit        [format "at most %.0f%%" $slvt_share_max]
set skew_rule         [format "%.0f%% of period or %.0f ps" [expr {100 * $port_skew_share}] $port_skew_ps]

set rows {}
set passed 0
set failed 0

# Rows marked info carry a figure without a limit and are not counted.
proc row {target limit measured verdict} {
    lappend ::rows [list $target $limit $measured $verdict]
    if {$verdict eq "pass"} {
        incr ::passed
    } elseif {$verdict eq "fail"} {
        incr ::failed
    }
}

proc input {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { return "" }
    if {![file readable $::env($name)]} { return "" }
    return $::env($name)
}

# -----------------------------------------------------------------------------
# Limits file
# -----------------------------------------------------------------------------
set top_layer ""
set path [input TARGETS_LIMITS]
if {$path ne ""} {
    set table ""
    set channel [open $path]
    foreach line [split [read $channel] \n] {
        regsub {#.*$} $line {} line
        set line [string trim $line]
        if {[regexp {^\[\[?([^\]]+)\]\]?$} $line -> name]} {
            set table $name
        } elseif {[regexp {^([\w.]+)\s*=\s*"?([^"]*)"?$} $line -> key value]} {
            if {$table eq "routing" && $key eq "top_layer"} { set top_layer $value }
        }
    }
    close $channel
}

# -----------------------------------------------------------------------------
# LEF sizes and classes
# -----------------------------------------------------------------------------
array set size {}
array set class {}
set site_height 0.0
foreach path [expr {[info exists ::env(TARGETS_LEFS)] ? $::env(TARGETS_LEFS) : {}}] {
    set channel [open $path]
    set macro ""
    set site 0
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} continue
        if {[regexp {^\s*SITE\s+\S+\s*$} $line]} { set site 1; continue }
        if {[regexp {^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $line -> width height]} {
            if {$macro ne ""} {
                set size($macro) [list $width $height]
            } elseif {$site} {
                set site_height $height
            }
        } elseif {$macro ne "" && [regexp {^\s*CLASS\s+([^;]+?)\s*;} $line -> value]} {
            set class($macro) $value
        } elseif {$macro ne "" && [regexp "^\\s*END\\s+$macro\\s*\$" $line]} {
            set macro ""
        } elseif {$site && [regexp {^\s*END\s+} $line]} {
            set site 0
        }
    }
    close $channel
}

proc physical_only {master} {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} { return 1 }
    set value [expr {[info exists ::class($master)] ? $::class($master) : ""}]
    return [regexp {WELLTAP|SPACER|ENDCAP} $value]
}

proc is_macro {master} {
    expr {[info exists ::class($master)] && [string match BLOCK* $::class($master)]}
}

# -----------------------------------------------------------------------------
# DEF reading
# -----------------------------------------------------------------------------
# Returns die and core boxes in um and the instance count of each master.
proc read_layout {path {spares 1}} {
    set units 1000.0
    set die {}
    set core {}
    set masters [dict create]
    set channel [open $path]
    set section ""
    set statement ""
    while {[gets $channel line] >= 0} {
        if {$section eq ""} {
            if {[regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> value]} {
                set units [expr {double($value)}]
            } elseif {[regexp {^\s*DIEAREA\s+(.*);} $line -> points]} {
                set numbers [regexp -all -inline {\-?\d+} $points]
                set xs {}
                set ys {}
                foreach {x y} $numbers { lappend xs $x; lappend ys $y }
                set die [list [expr {[tcl::mathfunc::min {*}$xs] / $units}] \
                              [expr {[tcl::mathfunc::min {*}$ys] / $units}] \
                              [expr {[tcl::mathfunc::max {*}$xs] / $units}] \
                              [expr {[tcl::mathfunc::max {*}$ys] / $units}]]
            } elseif {[regexp {^\s*ROW\s+\S+\s+\S+\s+(\-?\d+)\s+(\-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)} \
                           $line -> x y count_x count_y step_x step_y]} {
                set lx [expr {$x / $units}]
                set ly [expr {$y / $units}]
                set ux [expr {($x + $count_x * $step_x) / $units}]
                set uy [expr {($y + max(0, $count_y - 1) * $step_y) / $units + $::site_height}]
                if {$core eq ""} {
                    set core [list $lx $ly $ux $uy]
                } else {
                    lassign $core clx cly cux cuy
                    set core [list [expr {min($clx, $lx)}] [expr {min($cly, $ly)}] \
                                   [expr {max($cux, $ux)}] [expr {max($cuy, $uy)}]]
                }
            } elseif {[regexp {^\s*COMPONENTS\s+\d+} $line]} {
                set section components
            }
            continue
        }
        if {[regexp {^\s*END\s+COMPONENTS} $line]} break
        append statement " " $line
        if {[string first ";" $line] < 0} continue
        if {[regexp {^\s*-\s+(\S+)\s+(\S+)} $statement -> name master]
                && ($spares || ![string match spare_* $name])} {
            dict incr masters $master
        }
        set statement ""
    }
    close $channel
    return [list $die $core $masters]
}

# Signal routing layers of a routed DEF, from its NETS section
proc routing_layers {path} {
    set layers [dict create]
    set channel [open $path]
    set inside 0
    while {[gets $channel line] >= 0} {
        if {!$inside} {
            if {[regexp {^\s*NETS\s+\d+} $line]} { set inside 1 }
            continue
        }
        if {[regexp {^\s*END\s+NETS} $line]} break
        foreach {- layer} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)} $line] {
            dict incr layers $layer
        }
    }
    close $channel
    return $layers
}

proc format_box {box} {
    lassign $box lx ly ux uy
    format "%.2f x %.2f um" [expr {$ux - $lx}] [expr {$uy - $ly}]
}

proc aspect_of {box} {
    lassign $box lx ly ux uy
    expr {($ux - $lx) / ($uy - $ly)}
}

# -----------------------------------------------------------------------------
# Outline and starting utilization
# -----------------------------------------------------------------------------
set path [input TARGETS_FLOORPLAN_DEF]
set aspect_limit [format "4:3 within %.0f%%" [expr {100 * $aspect_tolerance}]]
if {$path eq ""} {
    row "die aspect"           $aspect_limit "no floorplan DEF" fail
    row "core aspect"          $aspect_limit "no floorplan DEF" fail
    row "starting utilization" $utilization_limit "no floorplan DEF" fail
} else {
    # The spare cells are a layout feature, put in after the outline was
    # sized from the netlist, so they are left out.
    lassign [read_layout $path 0] die core masters
    foreach {name box} [list "die aspect" $die "core aspect" $core] {
        if {$box eq ""} {
            row $name $aspect_limit "no outline in DEF" fail
            continue
        }
        set aspect [aspect_of $box]
        set error [expr {abs($aspect / $aspect_target - 1.0)}]
        row $name $aspect_limit [format "%.4f (%s)" $aspect [format_box $box]] \
            [expr {$error <= $aspect_tolerance ? "pass" : "fail"}]
    }

    # Cells and macros over the core, taps and fill left out
    set area 0.0
    set unknown {}
    dict for {master count} $masters {
        if {[physical_only $master]} continue
        if {![info exists size($master)]} { lappend unknown $master; continue }
        lassign $size($master) width height
        set area [expr {$area + $count * $width * $height}]
    }
    if {$core eq "" || [llength $unknown]} {
        row "starting utilization" $utilization_limit \
            "no core rows or no LEF size for [lindex $unknown 0]" fail
    } else {
        lassign $core lx ly ux uy
        set share [expr {100.0 * $area / (($ux - $lx) * ($uy - $ly))}]
        row "starting utilization" $utilization_limit [format "%.2f%% in the fixed outline" $share] \
            [expr {abs($share - $utilization) <= $utilization_band ? "pass" : "fail"}]
    }
}

# -----------------------------------------------------------------------------
# Cell leakage at the typical corner
# -----------------------------------------------------------------------------
# Each cell's leakage is the mean of its Liberty states on the supply pin, in
# the library's unit of 1 pW, since the layout alone gives no state.
proc read_leakage {paths} {
    set leakage [dict create]
    foreach path $paths {
        set channel [open $path rb]
        set text [read $channel]
        close $channel
        if {[string match *.gz $path]} { set text [zlib gunzip $text] }
        if {![regexp {leakage_power_unit\s*:\s*"1pW"} $text]} {
            error "$path: leakage unit is not 1pW"
        }
        foreach chunk [lrange [split [string map [list "\n  cell (" \x01] $text] \x01] 1 end] {
            set name [string range $chunk 0 [expr {[string first ")" $chunk] - 1}]]
            set head [string range $chunk 0 [expr {[string first " pin (" $chunk] - 1}]]
            set values {}
            foreach {all value supply} [regexp -all -inline \
                    {leakage_power \(\) \{\s*value : ([-0-9.eE+]+);\s*when : "[^"]*";\s*related_pg_pin : (\w+);} $head] {
                if {$supply eq "VDD"} { lappend values $value }
            }
            if {[llength $values]} {
                dict set leakage $name [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            }
        }
    }
    return $leakage
}

set leakage_libs [expr {[info exists ::env(TARGETS_LEAKAGE_LIBS)] ? $::env(TARGETS_LEAKAGE_LIBS) : ""}]
set leakage ""
if {[llength $leakage_libs] && [llength [lmap path $leakage_libs { expr {[file readable $path] ? $path : [continue]} }]] == [llength $leakage_libs]} {
    set leakage [read_leakage $leakage_libs]
}

# -----------------------------------------------------------------------------
# Threshold voltage mix and macros
# -----------------------------------------------------------------------------
set path [input TARGETS_LAYOUT_DEF]
if {$path eq ""} {
    row "SLVT share of cells" $slvt_limit "no layout DEF" fail
    row "macros"              "12"          "no layout DEF" fail
} else {
    lassign [read_layout $path] die core masters
    set cells 0
    set slvt 0
    set found [dict create]
    dict for {master count} $masters {
        if {[is_macro $master]} {
            dict incr found $master $count
        } elseif {![physical_only $master]} {
            incr cells $count
            if {[string match *_SL $master]} { incr slvt $count }
        }
    }
    set stage [file rootname [file tail $path]]
    if {$cells == 0} {
        row "SLVT share of cells" $slvt_limit "no cells in $stage" fail
    } else {
        set share [expr {100.0 * $slvt / $cells}]
        row "SLVT share of cells" $slvt_limit [format "%.1f%% (%d of %d, %s)" $share $slvt $cells $stage] \
            [expr {$share <= $slvt_share_max ? "pass" : "fail"}]
    }

    # Each flavour's share of the cells and its leakage at the typical corner
    set flavour_cells [dict create RVT 0 LVT 0 SLVT 0]
    set flavour_leakage [dict create RVT 0.0 LVT 0.0 SLVT 0.0]
    set unpriced {}
    dict for {master count} $masters {
        if {[is_macro $master] || [physical_only $master]} continue
        if {![regexp {_(R|L|SL)$} $master -> suffix]} continue
        set flavour [dict get {R RVT L LVT SL SLVT} $suffix]
        dict incr flavour_cells $flavour $count
        if {[dict exists $leakage $master]} {
            dict set flavour_leakage $flavour [expr {[dict get $flavour_leakage $flavour] + $count * [dict get $leakage $master]}]
        } else {
            lappend unpriced $master
        }
    }
    foreach flavour {RVT LVT SLVT} {
        set count [dict get $flavour_cells $flavour]
        set share [expr {$cells ? 100.0 * $count / $cells : 0.0}]
        if {$leakage eq ""} {
            row "$flavour cells and leakage" "reported" "no typical Liberty files" fail
        } elseif {[llength $unpriced]} {
            row "$flavour cells and leakage" "reported" "no leakage for [lindex $unpriced 0]" fail
        } else {
            row "$flavour cells and leakage" "reported" [format "%.1f%% (%d), %.1f uW at TT" $share $count \
                [expr {[dict get $flavour_leakage $flavour] * 1e-6}]] info
        }
    }
    set total 0
    set listed {}
    dict for {master count} $found {
        incr total $count
        lappend listed "$count $master"
    }
    set wanted 0
    dict for {master count} $macro_counts { incr wanted $count }
    set verdict pass
    dict for {master count} $macro_counts {
        if {![dict exists $found $master] || [dict get $found $master] != $count} { set verdict fail }
    }
    if {$total != $wanted} { set verdict fail }
    row "macros" "8 depth banks, 4 queue" "$total ([join $listed {, }])" $verdict
}

# -----------------------------------------------------------------------------
# Signal routing layers
# -----------------------------------------------------------------------------
set path [input TARGETS_ROUTED_DEF]
set layer_limit "M1 to $top_layer"
if {$top_layer eq ""} {
    row "signal routing layers" "from limits" "no top_layer in the limits file" fail
} elseif {$path eq ""} {
    row "signal routing layers" $layer_limit "no routed DEF" fail
} else {
    set layers [routing_layers $path]
    regexp {\d+} $top_layer top_level
    set above {}
    set highest 0
    dict for {layer count} $layers {
        if {[regexp {^M(\d+)$} $layer -> level]} {
            set highest [expr {max($highest, $level)}]
            if {$level > $top_level} { lappend above "$layer ($count)" }
        } else {
            lappend above "$layer ($count)"
        }
    }
    if {[dict size $layers] == 0} {
        row "signal routing layers" $layer_limit "no routed signal wires" fail
    } elseif {[llength $above]} {
        row "signal routing layers" $layer_limit "wires on [join $above {, }]" fail
    } else {
        row "signal routing layers" $layer_limit "M1 to M$highest" pass
    }
}

# -----------------------------------------------------------------------------
# Clock skew and insertion delay
# -----------------------------------------------------------------------------
# The arrival file lists each register clock pin, its clock and whether it
# is on a port path. The requirements give no bound on the tree's own skew or
# insertion delay, and sign-off judges the port registers against their mean,
# so these rows report the figures and fail only where they cannot be made.
set path [input TARGETS_ARRIVALS]
set arrivals [dict create]
set stage ""
if {$path ne ""} {
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        if {[regexp {^# stage ([^,\s]+)} $line -> stage]} continue
        if {[string match "#*" $line] || [string trim $line] eq ""} continue
        lassign $line clock period register on_port arrival
        dict set periods $clock $period
        dict lappend arrivals $clock [list $on_port $arrival]
    }
    close $channel
}
foreach clock {core_clk hclk} {
    set skew_limit $skew_rule
    if {$path eq ""} {
        row "$clock port register skew" $skew_limit "no clock arrival report" fail
        row "$clock insertion delay"    "reported"   "no clock arrival report" fail
        continue
    }
    if {![regexp {^[4-6]_} $stage]} {
        row "$clock port register skew" $skew_limit "no clock tree in stage '$stage'" fail
        row "$clock insertion delay"    "reported"   "no clock tree in stage '$stage'" fail
        continue
    }
    if {![dict exists $arrivals $clock]} {
        row "$clock port register skew" $skew_limit "no registers" fail
        row "$clock insertion delay"    "reported"   "no registers" fail
        continue
    }
    set all {}
    set ports {}
    foreach entry [dict get $arrivals $clock] {
        lassign $entry on_port arrival
        lappend all $arrival
        if {$on_port} { lappend ports $arrival }
    }
    set period [dict get $periods $clock]
    set allowed [expr {max($port_skew_share * $period, $port_skew_ps)}]
    set skew_limit [format "%.1f ps of mean" $allowed]
    if {[llength $ports] == 0} {
        row "$clock port register skew" $skew_limit "no port registers" fail
    } else {
        set mean [expr {[tcl::mathop::+ {*}$ports] / double([llength $ports])}]
        set spread [expr {max([tcl::mathfunc::max {*}$ports] - $mean, $mean - [tcl::mathfunc::min {*}$ports])}]
        row "$clock port register skew" $skew_limit \
            [format "%.1f ps (%d registers, mean %.1f ps)" $spread [llength $ports] $mean] info
    }
    set mean [expr {[tcl::mathop::+ {*}$all] / double([llength $all])}]
    set low  [tcl::mathfunc::min {*}$all]
    set high [tcl::mathfunc::max {*}$all]
    row "$clock insertion delay" "reported" \
        [format "mean %.1f ps, %.1f to %.1f ps, skew %.1f ps (%d pins)" $mean $low $high \
             [expr {$high - $low}] [llength $all]] info
}

# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------
set widths {0 0 0 0}
foreach entry [concat [list {Target Limit Measured Verdict}] $rows] {
    set index 0
    foreach field $entry {
        lset widths $index [expr {max([lindex $widths $index], [string length $field])}]
        incr index
    }
}
set line_format [format "%%-%ds  %%-%ds  %%-%ds  %%s" {*}[lrange $widths 0 2]]
puts [format $line_format Target Limit Measured Verdict]
puts [string repeat - [expr {[tcl::mathop::+ {*}$widths] + 6}]]
foreach entry $rows {
    puts [format $line_format {*}$entry]
}
puts ""
puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
