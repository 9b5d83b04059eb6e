# =============================================================================
# eco_spares_short.tcl  Revision A without spare AND4 and NAND4 gates
# =============================================================================

# Revision B's register read needs four AND4 gates. With every spare AND4
# and NAND4, its complement, taken out, the patch has no cell to map them
# onto.
read_db $::env(CASE_DB)
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
    if {[regexp {^spare_\d+_n?and4\d+$} [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        incr removed
    }
}
if {$removed == 0} {
    error "no spare AND4 or NAND4 gate in [file tail $::env(CASE_DB)]"
}
puts "Spare AND4 and NAND4 gates taken out: $removed"
write_db $::env(CASE_OUT)
