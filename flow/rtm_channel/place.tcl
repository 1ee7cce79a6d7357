# Partition placement hooks

# Remove the density guide once global placement has spread the cells.
# With the partial blockage still in place the detailed placer ran for over
# 12 minutes without finishing, against a second without it.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] && [$blockage getMaxDensity] > 0 } {
    odb::dbBlockage_destroy $blockage
  }
}

source $::env(RTM_ROOT)/scripts/scan_stitch.tcl

# connect supplies of the placement buffers
global_connect
