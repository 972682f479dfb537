# Stage timing in one mode at one corner

set mode $::env(MODE)
set report $::env(REPORT)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set corner_name [dict get {slow ss fast ff} $corner]

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
}
read_sdc $::env(CONSTRAINTS_DIR)/$mode.sdc
source $::env(FLOW_DIR)/parasitics.tcl

# Summarize setup and hold, then list the worst paths
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
with_output_to_variable endpoints {report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end}
with_output_to_variable paths {report_checks -path_delay max -path_group clk_core -group_path_count 3 -fields {fanout capacitance slew} -digits 3}
with_output_to_variable hold_endpoints {report_checks -path_delay min -group_path_count 20 -sort_by_slack -format end}
with_output_to_variable hold_paths {report_checks -path_delay min -group_path_count 1 -sort_by_slack -digits 3}

set summary [format "timing: %s %s setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f" \
  $mode $corner_name $setup_wns $setup_tns $hold_wns $hold_tns]
set file [open $report w]
puts $file $summary
puts $file "\nWorst setup endpoints\n$endpoints"
puts $file "\nWorst setup paths\n$paths"
puts $file "\nWorst hold endpoints\n$hold_endpoints"
puts $file "\nWorst hold paths\n$hold_paths"
close $file
puts $summary
