# Scan flop swap after the floorplan

if {$::env(SCAN)} {
  set ::scan_step swap
  source $::env(FLOW_DIR)/scan.tcl
}
