# Scan chain stitching after global placement

if {$::env(SCAN)} {
  set ::scan_step stitch
  source $::env(FLOW_DIR)/scan.tcl
}
