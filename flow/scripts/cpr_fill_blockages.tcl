# MEMORY BLOCKAGES
# The placement blockages beside the window memories kept logic out of the
# memories' pin escapes. Left empty, their sites cut the n-well of the rows
# between the memories away from the end caps, and sign-off found 62 wells
# there without a tap (run 14), so they are removed and filled.
set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
  incr removed
}
utl::info FLW 980 "Placement blockages removed ahead of fill: $removed."
