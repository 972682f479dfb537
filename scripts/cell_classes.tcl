# Cell slack, delay and reach at one corner

proc plain_name {object} { string map {\\ {}} [get_full_name $object] }

proc require_file {path} {
  if {![file isfile $path] || ![file size $path]} {
    error "$path is missing or empty"
  }
  return $path
}

proc read_names {path} {
  set handle [open [require_file $path]]
  set names [lsearch -all -inline -not [split [read $handle] \n] {}]
  close $handle
  return $names
}

# Give the driver of a net, a pin or an input port, or nothing
proc net_driver {net} {
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {![llength $driver]} {
    set driver [get_ports -quiet -of_objects $net -filter "direction == input"]
  }
  return [lindex $driver 0]
}

# Follow the timing arcs from a cell's outputs to every pin that has none
# onward (register and SRAM inputs, clock gate enables) and to output ports
proc reach {instance} {
  set queue [get_pins -quiet -of_objects $instance -filter "direction == output"]
  set seen [dict create]
  set ends {}
  while {[llength $queue]} {
    set queue [lassign $queue pin]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
      lappend ends port:[get_full_name $port]
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set nexts {}
      foreach edge [get_timing_edges -from $load] {
        set next [get_property $edge to_pin]
        if {[get_property $next direction] eq "output"} {
          lappend nexts $next
        }
      }
      if {![llength $nexts]} {
        lappend ends [plain_name $load]
        continue
      }
      foreach next $nexts {
        if {![dict exists $seen $next]} {
          dict set seen $next 1
          lappend queue $next
        }
      }
      if {[dict size $seen] > 200000} {
        error "the fanout of [plain_name $instance] passes more than 200000 pins"
      }
    }
  }
  return [lsort -unique $ends]
}

# Walk back from a cell's input through single-input cells to an input
# port, and give the port or nothing
proc source_port {instance} {
  set inputs [get_pins -quiet -of_objects $instance -filter "direction == input"]
  if {[llength $inputs] != 1} {
    return ""
  }
  set pin [lindex $inputs 0]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver [get_nets -quiet -of_objects $pin]]
    if {$driver eq ""} {
      return ""
    }
    if {[sta::object_type $driver] eq "Port"} {
      return [get_full_name $driver]
    }
    set edges [get_timing_edges -to $driver]
    if {[llength $edges] != 1 || [get_property [lindex $edges 0] sense] ni {positive_unate negative_unate}} {
      return ""
    }
    set pin [get_property [lindex $edges 0] from_pin]
  }
  return ""
}

if {[catch {
  set check $::env(CLASSES_CHECK)
  if {$check ni {max min}} {
    error "CLASSES_CHECK must be max or min, not $check"
  }

  # Read the layout, its views and the mode
  puts "cell-classes: reading [file tail $::env(LAYOUT_DEF)] for [file rootname [file tail $::env(SDC)]] at $::env(CORNER)"
  foreach library $::env(CORNER_LIBS) { read_liberty [require_file $library] }
  foreach lef $::env(LAYOUT_LEFS) { read_lef [require_file $lef] }
  read_def [require_file $::env(LAYOUT_DEF)]
  set ::clock_tree_built 1
  read_sdc [require_file $::env(SDC)]

  # Annotate the parasitics and fail on any driven net they leave bare,
  # because a SPEF cut short or of another layout reads without an error
  puts "cell-classes: reading [file tail $::env(SPEF)]"
  read_spef [require_file $::env(SPEF)]
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set bare {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [regexp {^Found \d+ } $name]} continue
    set object [get_pins -quiet $name]
    if {![llength $object]} {
      set object [get_ports -quiet $name]
    }
    if {![llength $object]} {
      error "unparsed line of the annotation report: $line"
    }
    set net [get_nets -quiet -of_objects $object]
    if {$net eq ""} continue
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {$loads} {
      lappend bare $name
    }
  }
  if {[llength $bare]} {
    error "[llength $bare] driven nets have no parasitics from [file tail $::env(SPEF)], such as [lindex $bare 0]"
  }
  puts "cell-classes: every driven net has parasitics"

  # Write the worst slack of each instance's outputs
  set table [open $::env(CLASSES_OUT) w]
  set instances [dict create]
  foreach instance [sta::network_leaf_instances] {
    set name [plain_name $instance]
    dict set instances $name $instance
    set worst -
    foreach pin [get_pins -quiet -of_objects $instance -filter "direction == output"] {
      set slack [get_property $pin slack_$check]
      if {$worst eq "-" || $slack < $worst} {
        set worst $slack
      }
    }
    puts $table [join [list slack $name [get_property $instance ref_name] $worst] \t]
  }
  puts "cell-classes: slack_$check of [dict size $instances] instances written"

  # Write the arc delays of the clock delay cells, with the arrival of
  # each output edge, which tells the edge that the clock's rise makes
  set clock_cells [read_names $::env(CLASSES_CLOCK_CELLS)]
  foreach name $clock_cells {
    if {![dict exists $instances $name]} {
      error "clock delay cell $name is not in the layout"
    }
    foreach edge [get_timing_edges -of_objects [dict get $instances $name]] {
      set output [get_property $edge to_pin]
      puts $table [join [list delay $name [plain_name [get_property $edge from_pin]] [plain_name $output] \
        [get_property $edge delay_max_rise] [get_property $edge delay_max_fall] \
        [get_property $output arrival_max_rise] [get_property $output arrival_max_fall]] \t]
    }
  }
  puts "cell-classes: delays of [llength $clock_cells] clock delay cells written"

  # Write what each hold cell reaches and the port that feeds it
  set hold_cells [read_names $::env(CLASSES_HOLD_CELLS)]
  foreach name $hold_cells {
    if {![dict exists $instances $name]} {
      error "hold cell $name is not in the layout"
    }
    set instance [dict get $instances $name]
    foreach end [reach $instance] {
      puts $table [join [list reach $name $end] \t]
    }
    set port [source_port $instance]
    if {$port ne ""} {
      puts $table [join [list source $name $port] \t]
    }
  }
  puts $table [join [list end [dict size $instances] [llength $clock_cells] [llength $hold_cells]] \t]
  close $table
  puts "cell-classes: reach of [llength $hold_cells] hold cells written"
} message]} {
  puts "cell-classes: FAIL: $message"
  exit 1
}
