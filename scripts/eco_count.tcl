# =============================================================================
# eco_count.tcl  Cells changed by an ECO against its start
# =============================================================================

# Fillers, decaps and taps carry no logic and are placed again after every
# patch, so they are left out of the count. A cell that changes both size and
# place is counted twice.
set physical {FILLER* DECAP* TAPCELL*}
set limit    $::env(COUNT_LIMIT)

proc is_physical {master} {
    foreach pattern $::physical {
        if {[string match $pattern $master]} {
            return 1
        }
    }
    return 0
}

proc fail {message} {
    puts "ECO-COUNT FAIL: $message"
    exit 1
}

# -----------------------------------------------------------------------------
# Start layout, from its DEF
# -----------------------------------------------------------------------------

set def_file $::env(COUNT_START_DEF)
if {![file readable $def_file]} {
    fail "no start DEF $def_file"
}
set channel [open $def_file]
set scale     0
set in_components 0
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*UNITS DISTANCE MICRONS (\d+)} $line -> scale]} continue
    if {[regexp {^\s*COMPONENTS \d+} $line]} {
        set in_components 1
        continue
    }
    if {!$in_components} continue
    if {[regexp {^\s*END COMPONENTS} $line]} break
    if {![regexp {^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*;\s*$} \
              $line -> name master status x y orient]} {
        fail "unread component line in $def_file: $line"
    }
    if {[is_physical $master]} continue
    set start($name) [list $master $x $y $orient]
}
close $channel
if {$scale == 0 || [array size start] == 0} {
    fail "no units or no components in $def_file"
}

# -----------------------------------------------------------------------------
# Patched layout
# -----------------------------------------------------------------------------

read_db $::env(COUNT_DB)
set block  [ord::get_db_block]
set factor [expr {double($scale) / [$block getDbUnitsPerMicron]}]
set def_orient {R0 N R180 S MY FN MX FS R90 W R270 E MYR90 FW MXR90 FE}

set added   {}
set moved   {}
set resized {}
set kept    0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[is_physical $master]} continue
    set name [$inst getName]
    if {![info exists start($name)]} {
        lappend added "$name ($master)"
        continue
    }
    lassign $start($name) old_master old_x old_y old_orient
    lassign [$inst getLocation] x y
    set x [expr {round($x * $factor)}]
    set y [expr {round($y * $factor)}]
    set changed 0
    if {$master ne $old_master} {
        lappend resized "$name ($old_master to $master)"
        set changed 1
    }
    set orient [dict get $def_orient [$inst getOrient]]
    if {$x != $old_x || $y != $old_y || $orient ne $old_orient} {
        lappend moved "$name ($old_x $old_y $old_orient to $x $y $orient)"
        set changed 1
    }
    unset start($name)
    if {!$changed} {
        incr kept
    }
}
set removed {}
foreach name [array names start] {
    lappend removed "$name ([lindex $start($name) 0])"
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

foreach {label cells} [list added $added removed $removed moved $moved resized $resized] {
    puts [format "%-8s %6d" $label [llength $cells]]
    foreach cell [lrange [lsort $cells] 0 49] {
        puts "    $cell"
    }
    if {[llength $cells] > 50} {
        puts "    and [expr {[llength $cells] - 50}] more"
    }
}
set total [expr {[llength $added] + [llength $removed] + [llength $moved] + [llength $resized]}]
puts [format "%-8s %6d" unchanged $kept]
puts [format "%-8s %6d (budget %d)" sum $total $limit]

if {$total > $limit} {
    fail "$total cells changed, over the budget of $limit"
}
puts "ECO-COUNT PASS: $total cells changed, within the budget of $limit"
