# Scan enable and antennas on the global routes

# Buffer scan_en for slew. Every mode holds it constant, so repair
# skips its net, and setup repair leaves weak chains on it (1.7 ns of
# slew at ss on 6,000 scan flops). Lift its case analysis for this one
# repair, then read the modes' constraints again.
set modes {func_hi func_lo scan_shift}
foreach mode $modes {
  set_mode $mode
  unset_case_analysis [get_ports scan_en]
}
global_route -start_incremental
repair_design
detailed_placement
global_route -end_incremental
foreach mode $modes {
  set_mode $mode
  read_mode_constraints $mode
}
set_mode func_hi
estimate_parasitics -global_routing
report_scenes scan_enable

# Keep 30% below the allowed antenna ratios, because the detailed routes
# come out longer than the guides on the long nets into the SRAMs
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
