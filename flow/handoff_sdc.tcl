# Hand-off constraints of one mode

set out $::env(HANDOFF_OUT)
set mode $::env(HANDOFF_MODE)
set libs $::env(HANDOFF_LIBS)
set cell_libs $::env(HANDOFF_CELL_LIBS)
set constraints $::env(HANDOFF_CONSTRAINTS)
set sdc_file $out/mousebird_pca.$mode.sdc
set project_dir [file dirname [file dirname [file normalize [info script]]]]

# Load both corners, so that each reference pin suits both
define_corners ss_100C_1v60 ff_n40C_1v95
foreach corner {ss_100C_1v60 ff_n40C_1v95} cell_lib $cell_libs {
  read_liberty -corner $corner $cell_lib
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}
read_verilog $out/mousebird_pca.v
link_design mousebird_pca
foreach corner {ss_100C_1v60 ff_n40C_1v95} {
  read_spef -corner $corner $out/mousebird_pca.$corner.spef
}
set ::clock_tree_built 1

# Every procedure call below must read as a Tcl list, because the timer
# parses the frames of its callers to find the file line of an exception.
namespace eval handoff_sdc {
  variable commands {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
    set_propagated_clock set_clock_groups set_clock_sense set_case_analysis set_timing_derate
    set_max_transition set_max_capacitance set_max_fanout set_driving_cell set_drive set_load
    set_input_transition set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
    set_multicycle_path set_disable_timing group_path}
  variable lines {}
  variable comments {}
  variable stale 0
  variable reference_pins {}
  variable bus_widths {}
}

# Count the bits of each bus port
foreach port [get_ports *] {
  if {[regexp {^(.+)\[\d+\]$} [get_full_name $port] -> bus]} {
    dict incr handoff_sdc::bus_widths $bus
  }
}

# Names of a list of timing objects, shortened to whole buses and sets
proc handoff_sdc::object_word {objects} {
  set types [lsort -unique [lmap object $objects { regsub {^_[0-9a-f]+_p_} $object {} }]]
  if {[llength $types] != 1} {
    error "mixed objects in one argument: $types"
  }
  set type [lindex $types 0]
  switch $type {
    Port {
      set names [lsort -dictionary [lmap object $objects { get_full_name $object }]]
      if {$names eq [lsort -dictionary [lmap port [all_inputs] { get_full_name $port }]]} {
        return {[all_inputs]}
      }
      if {$names eq [lsort -dictionary [lmap port [all_outputs] { get_full_name $port }]]} {
        return {[all_outputs]}
      }
      set words {}
      foreach name $names {
        if {[regexp {^(.+)\[\d+\]$} $name -> bus]} {
          set held [llength [lsearch -all -regexp $names "^[regsub -all {\W} $bus {\\&}]\\\[\\d+\\\]\$"]]
          if {$held == [dict get $handoff_sdc::bus_widths $bus]} {
            if {"$bus\[*\]" ni $words} {
              lappend words "$bus\[*\]"
            }
            continue
          }
        }
        lappend words $name
      }
      return "\[get_ports {[join $words]}\]"
    }
    Pin {
      return "\[get_pins {[join [lmap object $objects { get_full_name $object }]]}\]"
    }
    Instance {
      return "\[get_cells {[join [lmap object $objects { get_full_name $object }]]}\]"
    }
    Clock {
      set names [lsort [lmap object $objects { get_name $object }]]
      if {$names eq [lsort [lmap clock [all_clocks] { get_name $clock }]] && [llength $names] > 1} {
        return {[all_clocks]}
      }
      return "\[get_clocks {[join $names]}\]"
    }
    LibertyCell {
      return "\[get_lib_cells {[join [lsort -unique [lmap object $objects { format */%s [get_name $object] }]]]}\]"
    }
    default {
      error "no hand-off form for $type objects"
    }
  }
}

# One argument as the hand-off file writes it
proc handoff_sdc::word {word} {
  if {[llength $word] > 0 && [regexp {^_[0-9a-f]+_p_\w+$} [lindex $word 0]]} {
    return [object_word $word]
  }
  if {[string is double -strict $word] && ![string is integer -strict $word]} {
    return [format %.6g $word]
  }
  if {$word eq [current_design]} {
    return {[current_design]}
  }
  return [list $word]
}

# Record a constraint command with its arguments resolved
proc handoff_sdc::record {command arguments} {
  variable lines
  variable comments
  variable reference_pins
  set words [list $command]
  foreach argument $arguments {
    lappend words [word $argument]
  }
  set index [lsearch -exact $arguments -reference_pin]
  if {$index >= 0} {
    set clock [lindex $arguments [expr {[lsearch -exact $arguments -clock] + 1}]]
    dict set reference_pins [get_full_name [lindex $arguments [expr {$index + 1}]]] $clock
  }
  variable stale
  foreach comment $comments {
    lappend lines $comment
  }
  set comments {}
  set stale 0
  lappend lines [join $words " "]
}

# Wrap every constraint command, so that the ones the file itself calls are recorded
foreach command $handoff_sdc::commands {
  rename ::$command ::handoff_sdc_real_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set call [linsert $args 0 ::handoff_sdc_real_COMMAND]
    set result [uplevel 1 $call]
    if {[info level] == 1} {
      handoff_sdc::record COMMAND $args
    }
    return $result
  }]
}

# Run a script command by command, keeping its comments beside the constraints
proc handoff_sdc::run_text {text file {first 0}} {
  variable lines
  variable comments
  variable stale
  set chunk ""
  foreach line [split $text "\n"] {
    if {$chunk eq ""} {
      set trimmed [string trim $line]
      if {$trimmed eq ""} {
        if {$stale} {
          set comments {}
          set stale 0
        } elseif {[llength $comments]} {
          lappend comments ""
        } elseif {[llength $lines] && [lindex $lines end] ne ""} {
          lappend lines ""
        }
        continue
      }
      if {[string index $trimmed 0] eq "#"} {
        # Skip each file's title line
        if {!$first} {
          lappend comments $trimmed
        }
        set first 0
        continue
      }
    }
    set first 0
    append chunk $line "\n"
    if {![info complete $chunk]} {
      continue
    }
    set chunk [string trim $chunk]
    run_command $chunk $file
    set chunk ""
  }
  if {$chunk ne ""} {
    error "$file ends inside a command"
  }
}

proc handoff_sdc::run_command {chunk file} {
  variable commands
  variable comments
  variable stale
  set name [lindex [regexp -inline {^\S+} $chunk] 0]
  switch -- $name {
    set {
      uplevel #0 $chunk
      if {[llength $comments]} {
        set stale 1
      }
    }
    if {
      set words [lrange $chunk 1 end]
      while {[llength $words]} {
        set condition [lindex $words 0]
        set body [lindex $words 1]
        if {$body eq "then"} {
          set body [lindex $words 2]
          set words [lrange $words 1 end]
        }
        if {[uplevel #0 [list expr $condition]]} {
          set body [string trim $body "\n"]
          run_text $body $file
          return
        }
        set words [lrange $words 2 end]
        set keyword [lindex $words 0]
        if {$keyword eq "elseif"} {
          set words [lrange $words 1 end]
        } elseif {$keyword eq "else"} {
          set body [string trim [lindex $words 1] "\n"]
          run_text $body $file
          return
        } elseif {$keyword ne ""} {
          error "$file: cannot read '$chunk'"
        }
      }
    }
    switch {
      if {[llength $chunk] != 3} {
        error "$file: write each switch as 'switch VALUE {PATTERN BODY ...}'"
      }
      set value [uplevel #0 [list subst [lindex $chunk 1]]]
      foreach {pattern body} [lindex $chunk 2] {
        if {$pattern eq $value || $pattern eq "default"} {
          set body [string trim $body "\n"]
          run_text $body $file
          return
        }
      }
    }
    source {
      set target [uplevel #0 [list subst [string trim [string range $chunk 6 end]]]]
      # Run every constraint file line by line, so that its comments stay,
      # wherever it lies: a grade's common file reads the one a folder up.
      # Helpers resolve their calls here and stay out of the file.
      if {[file extension $target] ne ".sdc"} {
        uplevel #0 [list source $target]
      } else {
        run_file $target
      }
    }
    default {
      if {$name ni $commands} {
        error "$file: '$name' has no hand-off form"
      }
      uplevel #0 $chunk
    }
  }
}

proc handoff_sdc::run_file {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set previous [info script]
  info script $file
  run_text $text $file 1
  info script $previous
}

# Resolve the project's constraints of this mode
handoff_sdc::run_file $constraints/$mode.sdc
puts "handoff: [llength [lsearch -all -regexp $handoff_sdc::lines {^[a-z]}]] constraints for $mode"

# Describe the reference pins of the port budgets
set notes {}
dict for {pin clock} $handoff_sdc::reference_pins {
  set figures {}
  foreach corner {ss_100C_1v60 ff_n40C_1v95} {
    lappend figures [format "%.3f ns at %s" [mean_clock_arrival $clock $corner] $corner]
  }
  lappend notes "#   $pin ($clock, mean register arrival [join $figures {, }])"
}

# Measure each pin off its clock's mean, as at_mean_arrival does
# The offset lines are keyed by clock, so a clock may name one pin only.
set clocks [dict values $handoff_sdc::reference_pins]
if {[llength [lsort -unique $clocks]] != [llength $clocks]} {
  error "a clock has more than one reference pin: $handoff_sdc::reference_pins"
}
set offsets {}
dict for {pin clock} $handoff_sdc::reference_pins {
  lassign [::clock_arrival::measure $clock] name sinks means
  set arrivals [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin] vertices] 0] rise 1]
  foreach corner {ss_100C_1v60 ff_n40C_1v95} {
    if {![dict exists $arrivals $name $corner] || ![dict exists $means $corner]} {
      error "no arrival of $name at $pin or no mean at $corner"
    }
    set offset [sta::time_sta_ui [expr {[dict get $arrivals $name $corner] - [dict get $means $corner]}]]
    lappend offsets [format "#   offset %s %s %+.4f ns" $name $corner $offset]
    puts [format "handoff: %s lies %+.4f ns off the mean of %s at %s" $pin $offset $name $corner]
  }
}

# Write the file
set handle [open $sdc_file w]
puts $handle "# Mousebird-PCA constraints, $mode mode"
puts $handle "#"
set source_name [file normalize $constraints/$mode.sdc]
if {[string first $project_dir/ $source_name] == 0} {
  set source_name [string range $source_name [string length $project_dir/] end]
}
puts $handle "# Generated by flow/handoff_sdc.tcl from $source_name on the final"
puts $handle "# layout. Change those constraints and rebuild, never this file."
puts $handle "# Times are in ns, capacitances in pF."
puts $handle "#"
puts $handle "# The port budgets of the project are given against the mean clock"
puts $handle "# arrival at the registers. Each set_input_delay and set_output_delay"
puts $handle "# below names the register clock pin whose arrival lies nearest that"
puts $handle "# mean at both corners as its -reference_pin:"
foreach note $notes {
  puts $handle $note
}
if {[llength $offsets]} {
  puts $handle "# At each corner the pin's arrival lies this far from that corner's"
  puts $handle "# mean (offset CLOCK CORNER ns), which the slack of a budgeted port"
  puts $handle "# can differ from the project's constraints by:"
  foreach line $offsets {
    puts $handle $line
  }
}
puts $handle ""
foreach line $handoff_sdc::lines {
  puts $handle $line
}
close $handle
puts "handoff: wrote [file tail $sdc_file]"
