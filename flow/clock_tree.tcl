# Constraints behind the built tree

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_latency -digits 3
report_clock_skew -digits 3
