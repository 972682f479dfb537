# Worst slack of one mode at one corner on the hand-off views

set out $::env(HANDOFF_OUT)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)

# Read the hand-off netlist and this corner's parasitics
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $out/mousebird_pca.v
link_design mousebird_pca
read_spef $out/mousebird_pca.$corner.spef

# List the drivers of loaded nets that the parasitics leave out
# Unloaded outputs (carry outs, tie cells, SRAM ports left open) have no
# parasitics and are not counted.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {[regexp -all {Found \d+ (partially )?unannotated drivers} $annotation] != 2} {
  error "cannot read the parasitic annotation report"
}
set unannotated {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    lappend unannotated $name
    continue
  }
  set connected 0
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    $iterator next
    incr connected
  }
  $iterator finish
  if {$connected > 1} {
    lappend unannotated $name
  }
}
puts "handoff-timing: unannotated [llength $unannotated]"
foreach name [lrange $unannotated 0 9] {
  puts "handoff-timing: unannotated driver $name"
}

# Read the hand-off constraints or the project's own
if {$::env(HANDOFF_SOURCE) eq "handoff"} {
  read_sdc $out/mousebird_pca.$mode.sdc
} else {
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_CONSTRAINTS)/$mode.sdc

  # Measure each hand-off reference pin off its clock's mean
  foreach {clock pin} [split [string trim $::env(HANDOFF_REFERENCE_PINS)] "\n"] {
    lassign [::clock_arrival::measure $clock] name sinks means
    set arrivals [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin] vertices] 0] rise 1]
    if {[dict size $means] != 1 || ![dict exists $arrivals $name [lindex $means 0]]} {
      error "no arrival of $name at $pin or no mean"
    }
    set offset [sta::time_sta_ui [expr {[dict get $arrivals $name [lindex $means 0]] - [lindex $means 1]}]]
    puts [format "handoff-timing: offset %s %.6f" $name $offset]
  }
}

# Report the worst paths
foreach {side name} {max setup min hold} {
  set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  puts [format "handoff-timing: %s %.6f" $name $slack]
  report_checks -path_delay $side -format end -digits 4
}
