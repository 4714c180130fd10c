# Samarinda-MAR detailed placement

# Release the channel density limits, which only global placement needs.
# The detailed placer reads a partial blockage as a full one and then cannot
# legalize the cells that global placement put in the channels.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] < 100.0} {
    odb::dbBlockage_destroy $blockage
  }
}

source [file join [file dirname [info script]] scan_stitch.tcl]
