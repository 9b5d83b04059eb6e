# =============================================================================
# eco_over_budget.tcl  Patch that moves more cells than the ECO budget
# =============================================================================

# The first 401 logic cells of the start database are moved one site to the
# right, one over the budget of 400.
read_db $::env(CASE_DB)
set block [ord::get_db_block]
set site  [[lindex [$block getRows] 0] getSite]
set step  [$site getWidth]

set moved 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]]
        || [string match {TAPCELL*} [$master getName]]} continue
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $step}] $y
    incr moved
    if {$moved == 401} break
}
puts "Moved $moved cells"
write_db $::env(CASE_OUT)
