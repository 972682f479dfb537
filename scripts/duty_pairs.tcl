# Duty pair sizes at the clock mux

set step $::env(DUTY_PAIRS_STEP)
set report $::env(REPORT)
set prefix sky130_fd_sc_hd__

proc require_file {path} {
  if {![file isfile $path]} {
    error "duty_pairs: missing file $path"
  }
  return $path
}

proc short_name {master} {
  return [string map [list $::prefix ""] $master]
}

# Early arrival of one clock edge at a pin, in the given output sense
proc edge_arrival {pin clock edge sense} {
  with_output_to_variable text {report_arrival -digits 4 $pin}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {![regexp {^\((\S+) (\^|v)\) r (\S+):\S+ f (\S+):\S+$} $line -> name clock_edge rise fall]} {
      continue
    }
    if {$name ne $clock || $clock_edge ne $edge} {
      continue
    }
    set value [expr {$sense eq "rise" ? $rise : $fall}]
    if {![string is double -strict $value]} {
      break
    }
    return $value
  }
  error "duty_pairs: no $sense arrival of $clock $edge at [get_full_name $pin]"
}

# Walk a leg from its pin through the mux cells to the mux output
proc leg_chain {leg} {
  set mux_output [get_pins u_clock_mux.u_core_merge/Y]
  set pin [get_ports $leg]
  set chain [list $pin]
  while {[get_full_name $pin] ne [get_full_name $mux_output]} {
    set next {}
    foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      if {[string match u_clock_mux.u_* [get_full_name $load]]} {
        lappend next $load
      }
    }
    if {[llength $next] != 1} {
      error "duty_pairs: [llength $next] mux inputs on the net of [get_full_name $pin]"
    }
    set pin [get_pins -of_objects [get_cells -of_objects $next] -filter "direction == output"]
    lappend chain [lindex $next 0] $pin
  }
  set names [lmap pin $chain {get_full_name $pin}]
  foreach instance {u_clock_mux.u_duty_first u_clock_mux.u_duty_second} {
    if {"$instance/A" ni $names} {
      error "duty_pairs: $instance is not on the $leg leg to the mux output"
    }
  }
  if {[lsearch $names u_clock_mux.u_duty_second/A] != [lsearch $names u_clock_mux.u_duty_first/Y] + 1} {
    error "duty_pairs: u_clock_mux.u_duty_first does not drive u_clock_mux.u_duty_second"
  }

  # Fail where a net of the leg has no extracted parasitics, because the
  # layout can be newer than the SPEF
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set drivers [lmap pin $chain {
    expr {[get_property $pin direction] eq "input" ? [continue] : [get_full_name $pin]}
  }]
  foreach line [split $annotation \n] {
    set name [string map {\\ ""} [string trim $line]]
    if {$name in $drivers} {
      error "duty_pairs: the net of $name has no parasitics from [file tail $::env(SPEF)]"
    }
  }
  puts "duty_pairs: $leg leg at $::env(CORNER) annotated, [llength $chain] pins to the mux output"
  return $chain
}

# Sum the chain's arc delays on one side for a rising and a falling pin
# edge, in ps, as the SDF writes them
proc arc_sums {chain side} {
  set sense rise
  set rise 0.0
  set fall 0.0
  foreach before [lrange $chain 0 end-1] after [lrange $chain 1 end] {
    set edge [get_timing_edges -from $before -to $after]
    if {[llength $edge] != 1} {
      error "duty_pairs: [llength $edge] timing arcs from [get_full_name $before] to [get_full_name $after]"
    }
    switch [get_property $edge sense] {
      positive_unate {}
      negative_unate {
        set sense [expr {$sense eq "rise" ? "fall" : "rise"}]
      }
      default {
        error "duty_pairs: the arc from [get_full_name $before] to [get_full_name $after] is not unate"
      }
    }
    set other [expr {$sense eq "rise" ? "fall" : "rise"}]
    set rise [expr {$rise + 1000.0 * [get_property $edge delay_${side}_$sense]}]
    set fall [expr {$fall + 1000.0 * [get_property $edge delay_${side}_$other]}]
  }
  if {$sense ne "rise"} {
    error "duty_pairs: the mux output does not follow the pin"
  }
  return [list $rise $fall]
}

if {$step in {sweep arcs}} {
  set corner $::env(CORNER)

  # Load one corner
  if {![string match *$corner* $::env(CORNER_LIBS)]} {
    error "duty_pairs: no $corner Liberty among $::env(CORNER_LIBS)"
  }
  foreach lib $::env(CORNER_LIBS) {
    read_liberty [require_file $lib]
  }
  foreach lef $::env(LAYOUT_LEFS) {
    read_lef [require_file $lef]
  }
  read_def [require_file $::env(LAYOUT_DEF)]

  # Time one leg under its mode's constraints, or both legs under the
  # clocks, drivers and loads that the SDF is written with
  if {$step eq "sweep"} {
    set mode $::env(MODE)
    set legs [list [dict get {func_hi clk_hi func_lo clk_lo} $mode]]
    set ::clock_tree_built 1
    read_sdc [require_file [file join $::env(CONSTRAINTS_DIR) $mode.sdc]]
  } else {
    set side $::env(SDF_SIDE)
    set legs {clk_hi clk_lo}
    create_clock -name clk_hi -period $::env(CLK_HI_PERIOD) [get_ports clk_hi]
    create_clock -name clk_lo -period 16.667 [get_ports clk_lo]
    create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
    create_clock -name clk_sys -period 20.0 [get_ports clk_sys]
    set_propagated_clock [all_clocks]
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
    set_load 0.010 [all_outputs]
  }
  read_spef [require_file $::env(SPEF)]

  # Drop the mode's derates, because the SDF and the stage table have none
  unset_timing_derate

  set mux_output [get_pins u_clock_mux.u_core_merge/Y]
  set chains [dict create]
  foreach leg $legs {
    dict set chains $leg [leg_chain $leg]
  }

  # Read the mux output's clock, which is the generated clk_core where the
  # mode defines it there
  if {$step eq "sweep"} {
    set output_clock $leg
    if {[llength [get_clocks -quiet clk_core]]} {
      set output_clock clk_core
    }
    set port_rise [edge_arrival [get_ports $leg] $leg ^ rise]
    set port_fall [edge_arrival [get_ports $leg] $leg v fall]
  }

  # List the inverters that this corner's Liberty has
  set cells {}
  foreach name $::env(DUTY_CELLS) {
    if {[llength [get_lib_cells -quiet */$::prefix$name]]} {
      lappend cells $::prefix$name
    } else {
      puts "duty_pairs: no $::prefix$name in the $corner Liberty, left out"
    }
  }

  # Time every pair, the layout's own first
  set first_cell [get_cells u_clock_mux.u_duty_first]
  set second_cell [get_cells u_clock_mux.u_duty_second]
  set current [list [get_property $first_cell ref_name] [get_property $second_cell ref_name]]
  set out [open $report w]
  puts $out "current [join $legs ,] $corner [join $current]"
  set pairs [list $current]
  foreach first $cells {
    foreach second $cells {
      if {[list $first $second] ne $current} {
        lappend pairs [list $first $second]
      }
    }
  }
  foreach pair $pairs {
    lassign $pair first second
    replace_cell $first_cell $first
    replace_cell $second_cell $second
    foreach leg $legs {
      if {$step eq "sweep"} {
        set rise [expr {1000.0 * ([edge_arrival $mux_output $output_clock ^ rise] - $port_rise)}]
        set fall [expr {1000.0 * ([edge_arrival $mux_output $output_clock v fall] - $port_fall)}]
      } else {
        lassign [arc_sums [dict get $chains $leg] $side] rise fall
      }
      puts $out [format "%s %s %s %s %s %.2f %.2f %+.2f" $step $first $second $leg $corner $rise $fall [expr {$rise - $fall}]]
      if {$pair eq $current} {
        puts [format "duty_pairs: %s at %s, %s, layout's pair %s and %s: rise %.1f fall %.1f ps, difference %+.1f ps" \
          $leg $corner [expr {$step eq "sweep" ? "arrivals in $mode" : "SDF $side arcs"}] \
          [short_name $first] [short_name $second] $rise $fall [expr {$rise - $fall}]]
      }
    }
  }
  close $out
  replace_cell $first_cell [lindex $current 0]
  replace_cell $second_cell [lindex $current 1]
  puts "duty_pairs: [llength $pairs] pairs timed, in $report"
  exit 0
}

if {$step ne "rank"} {
  error "duty_pairs: DUTY_PAIRS_STEP must be sweep, arcs or rank, not $step"
}

# Rank the pairs by the difference that the SDF will show
set corners [list $::env(SLOW_CORNER) $::env(FAST_CORNER)]
set legs {clk_hi clk_lo}
set limit $::env(LIMIT_PS)

# Read one sweep into figures, a dictionary of pair, leg and corner to
# {rise fall difference}
proc read_sweep {path kind legs corner} {
  upvar current current figures figures
  set handle [open [require_file $path]]
  set lines [split [string trim [read $handle]] \n]
  close $handle
  set count 0
  foreach line $lines {
    if {[regexp {^current (\S+) (\S+) (\S+) (\S+)$} $line -> line_legs line_corner first second]} {
      if {$current ne "" && $current ne [list $first $second]} {
        error "duty_pairs: $path starts from the pair $first $second, another sweep from $current"
      }
      set current [list $first $second]
      if {[split $line_legs ,] ne $legs || $line_corner ne $corner} {
        error "duty_pairs: $path holds $line_legs at $line_corner, not [join $legs ,] at $corner"
      }
    } elseif {[regexp {^(\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> line_kind first second line_legs line_corner \
                 rise fall difference] && $line_kind eq $kind} {
      if {$line_legs ni $legs || $line_corner ne $corner} {
        error "duty_pairs: $path holds $line_legs at $line_corner, not [join $legs ,] at $corner"
      }
      dict set figures [list $first $second] $line_legs $corner [list $rise $fall $difference]
      incr count
    } else {
      error "duty_pairs: $path: unparsed line: $line"
    }
  }
  if {$current eq "" || $count < 2} {
    error "duty_pairs: $path holds no sweep"
  }
  puts "duty_pairs: [join $legs { and }] at $corner, $count lines from [file tail $path]"
}

set current {}
set estimate [dict create]
set arcs [dict create]
foreach corner $corners {
  foreach leg $legs {
    set figures $estimate
    read_sweep [file join $::env(PAIRS_DIR) [dict get {clk_hi func_hi clk_lo func_lo} $leg].$corner.pairs] sweep $leg $corner
    set estimate $figures
  }
  set figures $arcs
  read_sweep [file join $::env(PAIRS_DIR) arcs.$corner.pairs] arcs $legs $corner
  set arcs $figures
}
foreach pair [lsort -unique [concat [dict keys $estimate] [dict keys $arcs]]] {
  foreach corner $corners {
    foreach leg $legs {
      foreach kind {estimate arcs} {
        if {![dict exists [set $kind] $pair $leg $corner]} {
          error "duty_pairs: no $leg figure at $corner for [join [lmap cell $pair {short_name $cell}] { and }] in the $kind"
        }
      }
    }
  }
}
if {![dict exists $estimate $current]} {
  error "duty_pairs: the sweeps hold no figure of the layout's pair [join $current]"
}

# Take the SDF and timer differences of the layout's own pair from the
# stage table, which must have been made with that pair
set path [require_file $::env(STAGE_TABLE)]
set handle [open $path]
set table [read $handle]
close $handle
foreach instance {u_duty_first u_duty_second} master $current {
  set masters [lsort -unique [lmap {line name} [regexp -all -inline -line "^\\s+(\\S+) u_clock_mux\\.$instance/Y " $table] {
    set name
  }]]
  if {$masters ne [list $master]} {
    error "duty_pairs: the stage table has [join $masters {, }] at u_clock_mux.$instance, not $master"
  }
}
set sdf [dict create]
set timer [dict create]
foreach corner $corners {
  foreach leg $legs {
    if {![regexp -line "^  duty: $leg $corner mux output: .* distortion (\\S+) ps \\(timer (\\S+) ps\\)" $table -> value timer_value]} {
      error "duty_pairs: no mux output line of $leg at $corner in $path"
    }
    dict set sdf $leg $corner $value
    dict set timer $leg $corner $timer_value
  }
}

# Shift each leg and corner by the SDF less the estimate of the layout's pair
set out [open $report w]
puts $out "Layout's pair [join [lmap cell $current {short_name $cell}] { and }], rise-fall difference at u_clock_mux.u_core_merge/Y (ps)"
puts $out [format "  %-6s %-14s %9s %12s %8s %8s %10s" leg corner estimate "table timer" SDF offset "arc sums"]
set offset [dict create]
foreach leg $legs {
  foreach corner $corners {
    set value [lindex [dict get $estimate $current $leg $corner] 2]
    dict set offset $leg $corner [expr {[dict get $sdf $leg $corner] - $value}]
    set line [format "  %-6s %-14s %+9.1f %+12.1f %+8.1f %+8.1f %+10.1f" $leg $corner $value [dict get $timer $leg $corner] \
      [dict get $sdf $leg $corner] [dict get $offset $leg $corner] [lindex [dict get $arcs $current $leg $corner] 2]]
    puts $out $line
    puts "duty_pairs: [string trim $line]"
  }
}
puts $out ""

set rows {}
foreach pair [dict keys $estimate] {
  set values {}
  set worst 0.0
  set arcs_worst 0.0
  foreach leg $legs {
    foreach corner $corners {
      set value [expr {[lindex [dict get $estimate $pair $leg $corner] 2] + [dict get $offset $leg $corner]}]
      lappend values $value
      set worst [expr {max($worst, abs($value))}]
      set arcs_worst [expr {max($arcs_worst, abs([lindex [dict get $arcs $pair $leg $corner] 2]))}]
    }
  }

  # Take the later leg's change on the rising edge, which the flops use
  set added {}
  foreach corner $corners {
    set change {}
    foreach leg $legs {
      lappend change [expr {[lindex [dict get $estimate $pair $leg $corner] 0] - [lindex [dict get $estimate $current $leg $corner] 0]}]
    }
    lappend added [tcl::mathfunc::max {*}$change]
  }
  lappend rows [list $pair $values $worst $added $arcs_worst]
}
set rows [lsort -real -index {3 0} $rows]
set rows [lsort -real -index 2 $rows]

puts $out "Pairs by the worst estimated SDF difference, limit $limit ps (ps)"
puts $out [format "  %4s %-24s %7s %7s %7s %7s %7s %9s %9s %10s" rank pair "hi ss" "hi ff" "lo ss" "lo ff" worst \
  "added ss" "added ff" "arcs worst"]
set rank 0
set chosen {}
foreach row $rows {
  lassign $row pair values worst added arcs_worst
  incr rank
  set name [join [lmap cell $pair {short_name $cell}] " + "]
  if {$pair eq $current} {
    append name " *"
  }
  set line [format "  %4d %-24s %+7.1f %+7.1f %+7.1f %+7.1f %7.1f %+9.1f %+9.1f %10.1f" $rank $name {*}$values $worst {*}$added \
    $arcs_worst]
  puts $out $line
  if {$rank <= 10} {
    puts "duty_pairs: $line"
  }
  if {$chosen eq "" && $worst <= $limit} {
    set chosen $row
  }
}
puts $out "  * the layout's pair"
puts $out "  Columns hi and lo give the estimate plus each leg's offset. The arc sums are the"
puts $out "  SDF's own arcs (max at $::env(SLOW_CORNER), min at $::env(FAST_CORNER)) without offset."
if {$chosen eq ""} {
  set chosen [lindex $rows 0]
  set verdict "no pair holds $limit ps on both legs at both corners; the smallest worst difference is"
} else {
  set verdict "best pair within $limit ps on both legs at both corners:"
}
lassign $chosen pair values worst added arcs_worst
set line [format "%s %s, worst %.1f ps (arc sums %.1f ps), added delay %+.1f ps at %s and %+.1f ps at %s" $verdict \
  [join [lmap cell $pair {short_name $cell}] " and "] $worst $arcs_worst [lindex $added 0] [lindex $corners 0] \
  [lindex $added 1] [lindex $corners 1]]
puts $out ""
puts $out $line
set by_arcs [lindex [lsort -real -index 4 $rows] 0]
if {[lindex $by_arcs 0] ne $pair} {
  set other [format "the arc sums rank %s first, worst %.1f ps there and %.1f ps in the estimate" \
    [join [lmap cell [lindex $by_arcs 0] {short_name $cell}] " and "] [lindex $by_arcs 4] [lindex $by_arcs 2]]
  puts $out $other
  puts "duty_pairs: $other"
}
close $out
puts "duty_pairs: $line"
puts "duty_pairs: ranking in $report"
