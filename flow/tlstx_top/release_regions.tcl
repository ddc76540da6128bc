# ==========================================================================
# release_regions.tcl  Regions removed after global placement
# ==========================================================================

set block [ord::get_db_block]

# The regions hold the interface stages and the ciphertext side through
# global placement only. A repair buffer joins the group of the cell that
# drives it, and the placer keeps it in that group's narrow box, so buffers
# for loads far away ran their wires back and forth along the strip.
set members 0
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
    incr members
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
utl::info FLW 957 "Regions released, $members cells free to move in repair."
