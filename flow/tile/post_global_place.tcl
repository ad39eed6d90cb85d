# After global placement

# Release the datapath registers. They were held for global placement only,
# and resizing and legalization may move them from here on.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
utl::info FLW 925 "Released $released datapath registers"

# Connect the supplies of the port buffers
global_connect

# Stitch the scan chains
source $::env(SCAN_STITCH_TCL)
