# The loop cluster's regions have steered placement and every cell in them is
# legal. They go before the tree: the legalizer would keep each clock buffer
# out of a region that its group does not name, and the tree's detailed
# placement fails (DPL-0036) on the buffers that the builder drops inside.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
puts "regions left: [llength [$block getRegions]]"
