# =============================================================================
# annotate_routes.tcl  Routed wires from sign-off's extractor
# =============================================================================

# Extracted wires reach the timer through a SPEF. The routes go out as DEF to
# the extractor that sign-off uses (flow/extract_routes.tcl).
set ::extract_script [file join [file dirname [info script]] extract_routes.tcl]
proc annotate_routes {spef {def ""}} {
    if {$def eq ""} { set def [file rootname $spef].def }
    file delete -force $spef
    write_def $def
    set ::env(EXTRACT_DEF)   $def
    set ::env(EXTRACT_SPEF)  $spef
    set ::env(EXTRACT_RULES) $::env(RCX_RULES)
    if {[catch {exec -ignorestderr {*}$::env(EXTRACT_CMD) $::extract_script > $def.log 2>@1} message]} {
        error "extraction failed: $message (see $def.log)"
    }
    if {![file exists $spef] || [file size $spef] == 0} { error "extraction wrote no SPEF (see $def.log)" }
    read_spef $spef
}
