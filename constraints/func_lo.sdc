# Functional mode on clk_lo

set mode func_lo

# Read the common constraints beside this file, or from CONSTRAINTS_DIR
# where a flow reads a copy of it
if {[info exists ::env(CONSTRAINTS_DIR)]} {
  source [file join $::env(CONSTRAINTS_DIR) common.sdc]
} else {
  source [file join [file dirname [info script]] common.sdc]
}
