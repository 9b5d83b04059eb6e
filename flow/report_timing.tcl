# =============================================================================
# report_timing.tcl  Setup and hold of a placed stage
# =============================================================================

# Arguments come from the environment: TIMING_DB, TIMING_LIBS, TIMING_SDC,
# TIMING_OUT.
read_db $::env(TIMING_DB)
foreach library $::env(TIMING_LIBS) { read_liberty $library }
read_sdc $::env(TIMING_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

file mkdir $::env(TIMING_OUT)
set out $::env(TIMING_OUT)

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]
set summary [open $out/summary.txt w]
foreach clock {core_clk hclk} {
    set paths [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1]
    if {[llength $paths]} {
        puts $summary [format "%-8s setup WNS %8.1f ps" $clock [get_property [lindex $paths 0] slack]]
    }
}
puts $summary [format "setup WNS %8.1f ps" $setup_wns]
puts $summary [format "setup TNS %8.1f ps" $setup_tns]
puts $summary [format "hold  WNS %8.1f ps" $hold_wns]
close $summary

# -----------------------------------------------------------------------------
# Worst paths
# -----------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 \
    -format end -digits 1 > $out/setup_ends.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
    -digits 1 > $out/setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -format end -digits 1 > $out/hold_ends.rpt

# -----------------------------------------------------------------------------
# Failing endpoints by unit
# -----------------------------------------------------------------------------
proc unit_of {pin} {
    set name [get_full_name [get_property $pin instance]]
    if {[regexp {^(u_[A-Za-z0-9_]+)\.(u_[A-Za-z0-9_]+)} $name -> top inner]} {
        return "$top.$inner"
    }
    if {[regexp {^(u_[A-Za-z0-9_]+)} $name -> top]} { return $top }
    return top
}

set units {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max 0] {
    set start [get_property $path startpoint]
    set key "[unit_of $start] -> [unit_of [get_property $path endpoint]]"
    if {[catch {get_property $start instance}]} { set key "port -> [unit_of [get_property $path endpoint]]" }
    set slack [get_property $path slack]
    if {[dict exists $units $key]} {
        lassign [dict get $units $key] count worst
        dict set units $key [list [incr count] [expr {min($worst, $slack)}]]
    } else {
        dict set units $key [list 1 $slack]
    }
}
set report [open $out/setup_units.rpt w]
puts $report [format "%-70s %6s %10s" "start unit -> end unit" ends "worst ps"]
foreach {key value} [lsort -stride 2 -real -index {1 1} $units] {
    puts $report [format "%-70s %6d %10.1f" $key {*}$value]
}
close $report

# -----------------------------------------------------------------------------
# Threshold voltage share
# -----------------------------------------------------------------------------
set flavors {R 0 L 0 SL 0}
set total 0
foreach cell [get_cells *] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> flavor]} {
        dict incr flavors $flavor
        incr total
    }
}
set summary [open $out/summary.txt a]
dict for {flavor count} $flavors {
    puts $summary [format "%-3s cells %6d  %5.1f%%" $flavor $count [expr {100.0 * $count / $total}]]
}
close $summary

puts [read [open $out/summary.txt]]
