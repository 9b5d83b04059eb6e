# =============================================================================
# mouth_strips_off.tcl  Density strips out before detailed placement
# =============================================================================

# The strips beside the bank channel mouths and the density limits of the
# queue channels (flow/macro_place.tcl) steer global placement alone. The
# detailed placer would treat them as hard, so they are taken out first.
set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0 && ![$blockage isSoft]} {
        odb::dbBlockage_destroy $blockage
        incr removed
    }
}
puts "Density blockages: $removed strips and queue channels taken out"
