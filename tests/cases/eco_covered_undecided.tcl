# =============================================================================
# eco_covered_undecided.tcl  Zmax cut that the covered flag does not decide
# =============================================================================

# An XOR with tag bit 0 is put behind the covered flag of tile 0, so the
# zmax select of that tile no longer has a value for an uncovered tile.
read_db $::env(CASE_DB)
set block [ord::get_db_block]

proc find_register {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isSequential] && [string match $pattern [string map {\\ ""} [$inst getName]]]} {
            return $inst
        }
    }
    error "no register matches $pattern"
}

set covered [find_register {u_depth_table.t2_covered\[0\]$*}]
set tag     [find_register {u_depth_table.t2_tag\[0\]$*}]
set covered_net [[$covered findITerm QN] getNet]
set tag_net     [[$tag findITerm QN] getNet]

set xor [odb::dbInst_create $block [[ord::get_db] findMaster XOR2xp5_ASAP7_75t_R] case_covered_xor]
set mixed [odb::dbNet_create $block case_covered_mixed]
foreach iterm [$covered_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
        $iterm disconnect
        $iterm connect $mixed
    }
}
[$xor findITerm A] connect $covered_net
[$xor findITerm B] connect $tag_net
[$xor findITerm Y] connect $mixed
$xor setLocation {*}[$covered getLocation]
$xor setPlacementStatus PLACED
puts "Covered flag of tile 0 mixed with tag bit 0"
write_db $::env(CASE_OUT)
