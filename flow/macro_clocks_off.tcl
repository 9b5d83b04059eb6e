# =============================================================================
# macro_clocks_off.tcl  Take the SRAM clock pins off the tree
# =============================================================================

# The tree builder puts the SRAMs on a tree of their own and clocks them well
# ahead of the registers around them. Their clock pins are disconnected here
# and joined to the register tree after it is built.
set ::macro_clock_roots {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "SRAM [$inst getName] has no clock"
    }
    dict set ::macro_clock_roots [$inst getName] [$net getName]
    $iterm disconnect
}
puts "Clock tree: [dict size $::macro_clock_roots] SRAM clock pins taken off"
