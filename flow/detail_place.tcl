# Detailed placement settings

source $::env(FLOW_DIR)/padding.tcl

# Drop the density cap over the SRAM channel once global placement has
# spread the cells. The legalizer's check reads a capped area as a hard
# blockage and fails on the taps under it.
set capped 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
    incr capped
  }
}
if {$capped} {
  puts "detail_place: removed $capped density caps"
}
