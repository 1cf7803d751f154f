# ============================================================================
# release_strips.tcl : pin-side density strips dropped before legalization
# ============================================================================

# The strips only steer global placement. The legalizer takes every blockage
# as hard and would reject the endcaps and cells already inside them, and the
# hold buffers of a later stage must go there.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}
