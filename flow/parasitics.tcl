# Wire parasitics of a saved stage

# Extract routed stages by the platform's rules and estimate the others
# from placement. The timer sees an extraction only once it is read back
# as SPEF, so it goes through a file beside the stage's database.
source $::env(FLOW_HOME)/platforms/$::env(PLATFORM)/setRC.tcl
if {[info exists ::env(EXTRACT)] && $::env(EXTRACT)} {
  set spef [file rootname $::env(REPORT)].spef
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/$::env(PLATFORM)/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  file delete $spef
} else {
  estimate_parasitics -placement
}
