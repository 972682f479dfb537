# Slew, capacitance and fanout of the ECO database on the router's extraction

set corner $::env(CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/$::env(MODE).sdc
source $::env(FLOW_DIR)/parasitics.tcl

# Judge the test inputs' nets too, as sign-off does: a net held constant
# by case analysis has no slew of its own
foreach port {scan_en test_mode} {
  unset_case_analysis [get_ports $port]
}

# Count the pins over each limit and name the worst
set summary {}
foreach {check option count} {slew -max_slew max_slew_violation_count capacitance -max_capacitance \
    max_capacitance_violation_count fanout -max_fanout max_fanout_violation_count} {
  lappend summary "$check [sta::$count] over"
  with_output_to_variable text {report_check_types $option -violators}
  set file [open $::env(REPORT).$check w]
  puts $file $text
  close $file
}
puts "electrical: $::env(MODE) $corner [join $summary {, }]"
