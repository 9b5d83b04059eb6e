# =============================================================================
# mouth_strips_off.tcl  Density strips out before detailed placement
# =============================================================================

set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0 && ![$blockage isSoft]} {
        odb::dbBlockage_destroy $blockage
        incr removed
    }
}
puts "Channel mouth: $removed density strips taken out"
