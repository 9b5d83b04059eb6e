# =============================================================================
# check_constraints.tcl  Constraints that match and endpoints that are timed
# =============================================================================

# Arguments come from the environment: CHECK_DB or CHECK_NETLIST with
# CHECK_LIBS, and CHECK_SDC.
if {[info exists ::env(CHECK_DB)]} {
    read_db $::env(CHECK_DB)
    foreach library $::env(CHECK_LIBS) { read_liberty $library }
} else {
    foreach library $::env(CHECK_LIBS) { read_liberty $library }
    read_verilog $::env(CHECK_NETLIST)
    link_design $::env(CHECK_TOP)
}

# -----------------------------------------------------------------------------
# Object queries that find nothing
# -----------------------------------------------------------------------------
# Every query of the constraints must find something, so a renamed port or
# cell stops the flow instead of dropping its constraint.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    set origin [namespace origin $command]
    rename $origin ${origin}_unchecked
    proc $origin args [format {
        set found [%1$s_unchecked {*}$args]
        if {![llength $found]} { lappend ::unmatched "%2$s $args" }
        return $found
    } $origin $command]
    if {$origin ne "::$command"} {
        catch {rename ::$command ""}
        interp alias {} ::$command {} $origin
    }
}
read_sdc $::env(CHECK_SDC)

# -----------------------------------------------------------------------------
# Timing set-up
# -----------------------------------------------------------------------------
with_output_to_variable setup_report {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}

foreach query $unmatched {
    puts "Constraint matches nothing: $query"
}
if {[string trim $setup_report] ne ""} {
    puts $setup_report
}
if {[llength $unmatched] || [string trim $setup_report] ne ""} {
    error "constraints do not cover the design"
}
puts "Constraints: every query matched, every endpoint timed"
