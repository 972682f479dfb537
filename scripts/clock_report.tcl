# Clock insertion, skew and duty cycle in one mode and corner

set mode $::env(MODE)
set corner $::env(CORNER)
set report $::env(REPORT)
set insertion_limit $::env(INSERTION_LIMIT)
set skew_limit $::env(SKEW_LIMIT)

proc require_file {path} {
  if {![file isfile $path]} {
    error "clock: missing file $path"
  }
  return $path
}

# Read the layout, from a database or from DEF with its LEFs
foreach lib $::env(CORNER_LIBS) {
  read_liberty [require_file $lib]
}
if {[info exists ::env(LAYOUT_DB)] && $::env(LAYOUT_DB) ne ""} {
  read_db [require_file $::env(LAYOUT_DB)]
  set layout $::env(LAYOUT_DB)
} else {
  foreach lef $::env(LAYOUT_LEFS) {
    read_lef [require_file $lef]
  }
  read_def [require_file $::env(LAYOUT_DEF)]
  set layout $::env(LAYOUT_DEF)
}

# Note every clock-path slew limit that the constraints set, then read them
# after the tree, so that every clock is propagated
set ::clock_path_limits {}
rename set_max_transition constraint_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set value [lindex $args end-1]
    foreach clock [get_clocks [lindex $args end]] {
      lappend ::clock_path_limits [get_name $clock] $value
    }
  }
  constraint_set_max_transition {*}$args
}
set ::clock_tree_built 1
read_sdc [require_file [file join $::env(CONSTRAINTS_DIR) $mode.sdc]]

# Annotate parasitics: extracted where a SPEF is given, else estimated
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef [require_file $::env(SPEF)]
  set parasitics "extracted ([file tail $::env(SPEF)])"
} else {
  source [require_file $::env(RC_SCRIPT)]
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# Give a pin's arrival per clock edge as {clock edge rise_early rise_late
# fall_early fall_late}, each after its own clock edge
proc edge_arrivals {pin} {
  with_output_to_variable text {report_arrival -digits 4 $pin}
  set rows {}
  foreach line [split $text \n] {
    if {[string trim $line] eq "" || [regexp {^\[(INFO|WARNING) [A-Z]+-\d+\]} $line]} {
      continue
    }
    if {![regexp {^\((\S+) (\^|v)\) r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] -> name edge \
            rise_early rise_late fall_early fall_late]} {
      error "clock: unparsed arrival line at [get_full_name $pin]: $line"
    }
    set clock [get_clocks $name]
    set waveform [lmap time [$clock waveform] {sta::time_sta_ui $time}]
    set start [lindex $waveform [expr {$edge eq "^" ? 0 : 1}]]
    set values {}
    foreach value [list $rise_early $rise_late $fall_early $fall_late] {
      lappend values [expr {[string is double -strict $value] ? $value - $start : ""}]
    }
    lappend rows [list $name $edge {*}$values]
  }
  return $rows
}

# Give the transition that a sink's clock pin acts on
proc active_transition {pin} {
  set port [lindex [split [get_full_name $pin] /] end]
  switch -- $port {
    CLK - GATE - clk0 - clk1 {
      return rise
    }
    CLK_N - GATE_N {
      return fall
    }
  }
  error "clock: no active edge known for sink pin [get_full_name $pin]"
}

# Sort the sinks into domains by the clocks that reach them: flops,
# latches and SRAM clock pins behind buffers, the mux and the clock gates
set sink_rows [dict create]
foreach pin [all_registers -clock_pins] {
  set transition [active_transition $pin]
  set reached 0
  foreach row [edge_arrivals $pin] {
    lassign $row name edge rise_early rise_late fall_early fall_late
    if {$transition eq "rise"} {
      set late $rise_late
      set early $rise_early
    } else {
      set late $fall_late
      set early $fall_early
    }
    if {$late eq ""} {
      continue
    }
    dict lappend sink_rows $name [list $pin $edge $early $late $rise_late $fall_late]
    set reached 1
  }
  if {!$reached} {
    error "clock: no clock reaches [get_full_name $pin] in $mode"
  }
}

# Measure each domain: the latest and earliest late arrival, and the
# shift of the high phase where both edges of the clock arrive
set lines [list "clock: $mode $corner, $parasitics, layout [file tail $layout]" \
  "clock: sinks are the clock pins of every flop, latch and SRAM port, behind the tree, the mux and the clock gates, whose own CLK pins are not sinks; insertion is the latest late arrival, skew the latest less the earliest late arrival"]
set failures {}
set domains {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![dict exists $sink_rows $name]} {
    lappend lines "clock: $mode $corner $name has no sinks of its own"
    continue
  }
  set arrivals [dict create]
  set edges [dict create]
  set first_early ""
  set duty_low ""
  set duty_high ""
  foreach row [dict get $sink_rows $name] {
    lassign $row pin edge early late rise_late fall_late
    set key [get_full_name $pin]
    if {![dict exists $arrivals $key] || $late > [lindex [dict get $arrivals $key] 0]} {
      dict set arrivals $key [list $late $early]
    }
    if {$first_early eq "" || $early < $first_early} {
      set first_early $early
    }
    dict set edges $key $edge [list $rise_late $fall_late]
  }
  foreach key [dict keys $arrivals] {
    if {[dict exists $edges $key ^] && [dict exists $edges $key v]} {
      set rise_late [lindex [dict get $edges $key ^] 0]
      set fall_late [lindex [dict get $edges $key v] 1]
      if {$rise_late ne "" && $fall_late ne ""} {
        set shift [expr {$fall_late - $rise_late}]
        if {$duty_low eq "" || $shift < $duty_low} {
          set duty_low $shift
        }
        if {$duty_high eq "" || $shift > $duty_high} {
          set duty_high $shift
        }
      }
    }
  }
  set ordered [lsort -real -index 1 [lmap {key value} $arrivals {list $key [lindex $value 0]}]]
  lassign [lindex $ordered 0] earliest_pin least
  lassign [lindex $ordered end] latest_pin insertion
  set skew [expr {$insertion - $least}]
  set verdict ok
  if {$insertion > $insertion_limit} {
    set verdict FAIL
    lappend failures "$name insertion [format %.3f $insertion] ns"
  }
  if {$skew > $skew_limit} {
    set verdict FAIL
    lappend failures "$name skew [format %.3f $skew] ns"
  }
  lappend domains $name
  lappend lines [format "clock: %s %s %-8s %5d sinks, insertion %.3f ns (limit %.1f), skew %.3f ns (limit %.1f), earliest early arrival %.3f ns: %s" \
    $mode $corner $name [dict size $arrivals] $insertion $insertion_limit $skew $skew_limit $first_early $verdict]
  lappend lines "clock:   latest $latest_pin, earliest $earliest_pin"
  if {$duty_low ne ""} {
    lappend lines [format "clock:   high phase at the sinks changed by %+.3f to %+.3f ns" $duty_low $duty_high]
  }
}

# Require each domain that the specification budgets
foreach name {clk_core clk_sys clk_hi clk_lo} {
  if {$name ni $domains} {
    lappend failures "no sinks found for $name"
  }
}

# Read the duty-cycle distortion of the mux at its output
set mux_pin [get_pins u_clock_mux.u_core_merge/Y]
set leg [dict get {func_hi clk_hi func_lo clk_lo scan_shift scan_clk} $mode]
set rise_arrival ""
set fall_arrival ""
foreach row [edge_arrivals $mux_pin] {
  lassign $row row_clock edge rise_early rise_late fall_early fall_late
  if {$row_clock ne "clk_core"} {
    continue
  }
  if {$edge eq "^"} {
    set rise_arrival [list $rise_early $rise_late]
  } else {
    set fall_arrival [list $fall_early $fall_late]
  }
}
if {$rise_arrival eq "" || $fall_arrival eq "" || "" in [concat $rise_arrival $fall_arrival]} {
  lappend failures "no rise and fall arrival of clk_core at u_clock_mux.u_core_merge/Y"
} else {
  lassign $rise_arrival rise_early rise_late
  lassign $fall_arrival fall_early fall_late
  lappend lines [format "duty: %s %s %s leg at u_clock_mux.u_core_merge/Y, rise %.3f:%.3f ns, fall %.3f:%.3f ns (early:late), high phase changed by %+.3f ns" \
    $mode $corner $leg $rise_early $rise_late $fall_early $fall_late [expr {$fall_late - $rise_late}]]
}

# Check the slew at every clock pin against a clock-path limit, if any
if {[llength $::clock_path_limits]} {
  set checked 0
  set over {}
  foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} {
      continue
    }
    set limit ""
    foreach clock [get_property $pin clocks] {
      set name [get_name $clock]
      if {[dict exists $::clock_path_limits $name]} {
        set value [dict get $::clock_path_limits $name]
        if {$limit eq "" || $value < $limit} {
          set limit $value
        }
      }
    }
    if {$limit eq ""} {
      continue
    }
    incr checked
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $limit} {
      lappend over [list $slew $limit [get_full_name $pin]]
    }
  }
  set over [lsort -real -decreasing -index 0 $over]
  lappend lines "slew: $mode $corner [llength $over] of $checked clock pins over their clock-path limit"
  foreach item [lrange $over 0 9] {
    lassign $item slew limit pin
    lappend lines [format "slew:   %s %.3f ns (limit %.3f)" $pin $slew $limit]
  }
  if {[llength $over]} {
    lappend failures "[llength $over] clock pins over their slew limit"
  }
} else {
  lappend lines "slew: $mode $corner the constraints set no clock-path slew limit"
}

# Write the report, and fail on any miss
if {[llength $failures]} {
  lappend lines "FAIL clock $mode $corner: [join $failures {, }]"
} else {
  lappend lines "PASS clock $mode $corner"
}
set file [open $report w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
if {[llength $failures]} {
  exit 1
}
