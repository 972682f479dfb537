# Hold at ff on a routed DEF and sign-off's extraction

set mode $::env(R83_MODE)
set out $::env(R83_OUT)
set root $::env(R83_ROOT)
file mkdir $out

# Read the layout and the ff views
foreach lef $::env(R83_LEFS) {
  read_lef $lef
}
read_def $::env(R83_DEF)
foreach lib $::env(R83_LIBS) {
  read_liberty $lib
}
set_cmd_units -time ns -capacitance fF -resistance kohm
puts "r83: $mode on [file tail $::env(R83_DEF)] with [file tail $::env(R83_SPEF)]"

# Time as sign-off does: on-chip variation with recovery, removal and
# clock-gating checks, the SPEF read before the constraints and again after
# them, because at_mean_arrival times the clock tree while the SDC is read
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
read_spef $::env(R83_SPEF)
set ::clock_tree_built 1
set ::env(CONSTRAINTS_DIR) $root/constraints
source $root/constraints/$mode.sdc
read_spef $::env(R83_SPEF)
report_parasitic_annotation > $out/annotation.rpt

# Summarize and report the worst hold paths
set worst [worst_slack -min]
set reference [lindex $core_outside [expr {[lsearch $core_outside -reference_pin] + 1}]]
puts [format "r83: %s hold WNS %.4f ns, scan port reference pin %s" $mode $worst [get_full_name $reference]]
set summary [open $out/summary.txt w]
puts $summary [format "mode %s\nworst_hold_ns %.6f\nreference_pin %s" $mode $worst [get_full_name $reference]]
close $summary
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout input_pin} -digits 4 > $out/hold_worst.rpt
report_checks -path_delay min -group_path_count 200 -format end -digits 4 > $out/hold_ends.rpt

# Report the named paths, as pairs of start and end pins
set index 0
foreach {from to} $::env(R83_PATHS) {
  incr index
  report_checks -path_delay min -from [get_pins $from] -to [get_pins $to] -format full_clock_expanded \
    -fields {slew cap fanout input_pin} -digits 4 > $out/path_$index.rpt
  puts "r83: path $index $from -> $to written"
}

# Write each endpoint's hold slack
set file [open $out/hold_slacks.tsv w]
foreach path [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1] {
  puts $file [format "%s\t%.6f\t%s" [get_full_name [$path pin]] [expr {[$path slack] * 1e9}] \
    [get_full_name [get_property $path startpoint]]]
}
close $file

# Write the early and late rising arrival at every register clock pin
set file [open $out/clock_arrivals.tsv w]
foreach pin [all_registers -clock_pins] {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    continue
  }
  puts $file [format "%s\t%.6f\t%.6f" [get_full_name $pin] $early $late]
}
close $file
puts "r83: $mode done"
