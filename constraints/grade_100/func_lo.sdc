# Functional mode on clk_lo, 100 MHz grade

set mode func_lo

# Read the grade's common constraints beside this file, or from
# CONSTRAINTS_DIR where a flow reads a copy of this file elsewhere
set constraints_here [file dirname [file normalize [info script]]]
if {![file exists [file join $constraints_here common.sdc]] && [info exists ::env(CONSTRAINTS_DIR)]} {
  set constraints_here $::env(CONSTRAINTS_DIR)
}
source [file join $constraints_here common.sdc]
