# Worst paths of one mode and corner, with their geometry

set mode $::env(MODE)
set corner $::env(CORNER)
set report $::env(REPORT)
set path_count $::env(PATH_COUNT)
set delay_type [expr {[info exists ::env(PATH_DELAY)] && $::env(PATH_DELAY) ne "" ? $::env(PATH_DELAY) : "max"}]
if {$delay_type ni {max min}} {
  error "paths: PATH_DELAY must be max or min, not $delay_type"
}
if {![string is integer -strict $path_count] || $path_count < 1} {
  error "paths: PATH_COUNT must be a positive integer, not $path_count"
}

proc require_file {path} {
  if {![file isfile $path]} {
    error "paths: missing file $path"
  }
  return $path
}

# Read the layout and its views
puts "paths: reading [file tail $::env(LAYOUT_DEF)] for $mode at $corner"
foreach lib $::env(CORNER_LIBS) {
  read_liberty [require_file $lib]
}
foreach lef $::env(LAYOUT_LEFS) {
  read_lef [require_file $lef]
}
read_def [require_file $::env(LAYOUT_DEF)]
set ::clock_tree_built 1
read_sdc [require_file [file join $::env(CONSTRAINTS_DIR) $mode.sdc]]

# Annotate the extracted parasitics. A SPEF of another layout reads
# without an error and leaves nets bare, so count the drivers that have
# loads and no parasitics, and fail on any.
puts "paths: reading [file tail $::env(SPEF)]"
read_spef [require_file $::env(SPEF)]
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net in {"" NULL}} {
    continue
  }
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {$loads} {
    lappend bare $name
  }
}
if {[llength $bare]} {
  error "paths: [llength $bare] driven nets have no parasitics from [file tail $::env(SPEF)], such as [lindex $bare 0]"
}

# Restrict the paths to listed endpoints or to paths from some ports
set scope {}
set scope_text "every endpoint"
if {[info exists ::env(PATH_TO)] && $::env(PATH_TO) ne ""} {
  set handle [open [require_file $::env(PATH_TO)]]
  set names [lsearch -all -inline -not [split [read $handle] \n] {}]
  close $handle
  set targets [get_pins -quiet $names]
  if {[lsort [lmap pin $targets {get_full_name $pin}]] ne [lsort $names]} {
    error "paths: the endpoints in $::env(PATH_TO) do not all name pins of the layout"
  }
  lappend scope -to $targets
  set path_count [llength $names]
  set scope_text "the [llength $names] endpoints of [file tail $::env(PATH_TO)]"
}
if {[info exists ::env(PATH_FROM)] && $::env(PATH_FROM) ne ""} {
  set sources [get_ports -quiet $::env(PATH_FROM)]
  if {![llength $sources]} {
    error "paths: no ports match $::env(PATH_FROM)"
  }
  lappend scope -from $sources
  set scope_text "paths from $::env(PATH_FROM)"
}

# Summarize the mode: worst and total slack and the failing endpoints
with_output_to_variable text {report_worst_slack -$delay_type -digits 4}
regexp {worst slack \S+ (\S+)} $text -> worst
with_output_to_variable text {report_tns -$delay_type -digits 4}
regexp {tns \S+ (\S+)} $text -> total
set failing {}
foreach path_end [find_timing_paths -path_delay $delay_type -group_path_count 100000 -endpoint_path_count 1 \
                    -slack_max 0.0] {
  if {[$path_end slack] < 0.0} {
    dict set failing [get_full_name [$path_end pin]] 1
  }
}
set check [expr {$delay_type eq "max" ? "setup" : "hold"}]
set lines [list "paths: $mode $corner $check, $scope_text, layout [file tail $::env(LAYOUT_DEF)],\
 parasitics [file tail $::env(SPEF)], constraints [file normalize $::env(CONSTRAINTS_DIR)]"]
foreach clock [all_clocks] {
  lappend lines [format "paths: clock %s period %.4f" [get_name $clock] [get_property $clock period]]
}
lappend lines "paths: mode worst slack $worst tns $total failing endpoints [dict size $failing]"

# Give the location in um of an instance pin or a port
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
proc pin_location {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "paths: no layout pin for port $name"
    }
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::unit}]]
  }
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] placed x y
  if {!$placed} {
    error "paths: pin $name has no placed shape"
  }
  return [list [expr {$x / double($::unit)}] [expr {$y / double($::unit)}]]
}

# Give a net's driver and the Manhattan span from it to each load
proc net_spans {net} {
  set driver ""
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      set driver $pin
    } else {
      lappend loads $pin
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "input"} {
      set driver $port
    } else {
      lappend loads $port
    }
  }
  if {$driver eq ""} {
    error "paths: net [get_full_name $net] has no driver"
  }
  lassign [pin_location $driver] x0 y0
  set spans [dict create]
  foreach load $loads {
    lassign [pin_location $load] x y
    dict set spans [get_full_name $load] [expr {abs($x - $x0) + abs($y - $y0)}]
  }
  return [list $driver $spans]
}

# Give the worst slack of some paths, or none
proc worst_slack {args} {
  set path_end [lindex [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
  if {$path_end eq ""} {
    return none
  }
  return [format %.4f [sta::time_sta_ui [$path_end slack]]]
}

# Find the paths, worst first, one per endpoint over every path group
set options [list -path_delay $delay_type -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack \
  {*}$scope]
set path_ends [find_timing_paths {*}$options]

# Show input pins too, so that each wire's delay stands on a line of its own
with_output_to_variable text {
  report_checks {*}$options -format full_clock_expanded -fields {input_pins fanout cap slew} -digits 4
}

# Split the report into one block per path, in the order of the path ends
set blocks {}
set block_text ""
foreach line [split $text \n] {
  if {[string match "Startpoint: *" $line] && $block_text ne ""} {
    lappend blocks [string trimright $block_text]
    set block_text ""
  }
  if {$block_text ne "" || [string match "Startpoint: *" $line]} {
    append block_text $line \n
  }
}
if {$block_text ne ""} {
  lappend blocks [string trimright $block_text]
}
if {[llength $blocks] != [llength $path_ends]} {
  error "paths: the report holds [llength $blocks] paths and the search found [llength $path_ends]"
}

# Keep the worst path of each endpoint, each with its cells and nets
set kept 0
set endpoints {}
foreach path_end $path_ends block_text $blocks {
  if {$kept == $path_count} {
    break
  }
  set endpoint [get_full_name [$path_end pin]]
  if {[dict exists $endpoints $endpoint]} {
    continue
  }
  set slack [format %.4f [sta::time_sta_ui [$path_end slack]]]
  if {![regexp {(\S+)\s+slack \((MET|VIOLATED)\)\s*$} $block_text -> reported] || $reported != $slack} {
    error "paths: report and search disagree at $endpoint (slack $slack)"
  }
  dict set endpoints $endpoint 1
  incr kept
  lappend lines "" "paths: path $kept endpoint $endpoint slack $slack" "" $block_text ""

  foreach point [$path_end points] {
    set pin [$point pin]
    lassign [pin_location $pin] x y
    set port [expr {[string first / [get_full_name $pin]] < 0}]
    set master [expr {$port ? "port" : [get_property [get_cells -of_objects $pin] ref_name]}]
    set direction [get_property $pin direction]
    lappend lines [format "geometry: %d pin %s %s %.2f %.2f %s" $kept [get_full_name $pin] $direction $x $y $master]
    if {($direction eq "input") != $port} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net in {"" NULL}} {
        error "paths: [get_full_name $pin] on a path has no net"
      }
      lassign [net_spans $net] driver spans
      set longest [tcl::mathfunc::max {*}[dict values $spans]]
      lappend lines [format "geometry: %d net %s driver %s loads %d span %.2f longest %.2f" $kept \
        [get_full_name $net] [get_full_name $driver] [dict size $spans] [dict get $spans [get_full_name $pin]] $longest]
    }
  }

  # Note the slack of the paths that the endpoint's cell launches and of
  # every path into it, which bound any change of its clock arrival
  if {[string first / $endpoint] >= 0} {
    set cell [get_cells -of_objects [$path_end pin]]
    lappend lines [format "geometry: %d cell %s launches %s captures %s" $kept [get_full_name $cell] \
      [worst_slack -path_delay $delay_type -from $cell] [worst_slack -path_delay $delay_type -to $cell]]
  }
}

# Write the report, and fail on fewer paths than asked
lappend lines "paths: $kept paths of distinct endpoints written"
set file [open $report w]
puts $file [join $lines \n]
close $file
puts "paths: worst slack $worst tns $total failing endpoints [dict size $failing], $kept paths in $report"
if {$kept < $path_count} {
  error "paths: only $kept paths of distinct endpoints, $path_count asked"
}
