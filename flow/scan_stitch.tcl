# Scan chain stitching after global placement

if {$::env(SCAN)} {
  set ::scan_step stitch
  source $::env(FLOW_DIR)/scan.tcl

  # Connect the supplies of the scan output buffers, which come after the grid
  global_connect
}
