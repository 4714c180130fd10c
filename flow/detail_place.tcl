# Samarinda-MAR detailed placement

# Release the channel density limits, which only global placement needs.
# The detailed placer reads a partial blockage as a full one and then cannot
# legalize the cells that global placement put in the channels. The macro
# keep-outs have a density of 0 and stay.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  set density [$blockage getMaxDensity]
  if {$density > 0.0 && $density < 100.0} {
    odb::dbBlockage_destroy $blockage
  }
}

source [file join [file dirname [info script]] scan_stitch.tcl]
