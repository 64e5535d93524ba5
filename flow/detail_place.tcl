# Hold buffer room before legalization

# The half-density strips at the macro pin edges have kept global placement and repair off the macro inputs.
# The detailed placer counts the taps and end caps under them as misplaced, so they are removed here. The room
# that they kept stays free for the hold buffers.
set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
        incr removed
    }
}
puts "detail_place: $removed hold buffer strips removed"
